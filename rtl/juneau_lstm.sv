// ============================================================================
// juneau_lstm.sv : sparse LSTM engine top level
// ============================================================================

module juneau_lstm (
    input  logic         clk_core,
    input  logic         clk_reg,
    input  logic         clk_scan,
    input  logic         rst_core_n,
    input  logic         rst_reg_n,

    input  logic         x_tvalid,
    output logic         x_tready,
    input  logic [63:0]  x_tdata,
    input  logic         x_tlast,

    output logic         h_tvalid,
    input  logic         h_tready,
    output logic [63:0]  h_tdata,
    output logic         h_tlast,

    input  logic         wt_tvalid,
    output logic         wt_tready,
    input  logic [127:0] wt_tdata,
    input  logic         wt_tlast,

    input  logic         csr_awvalid,
    output logic         csr_awready,
    input  logic [11:0]  csr_awaddr,
    input  logic         csr_wvalid,
    output logic         csr_wready,
    input  logic [31:0]  csr_wdata,
    input  logic [3:0]   csr_wstrb,
    output logic         csr_bvalid,
    input  logic         csr_bready,
    output logic [1:0]   csr_bresp,
    input  logic         csr_arvalid,
    output logic         csr_arready,
    input  logic [11:0]  csr_araddr,
    output logic         csr_rvalid,
    input  logic         csr_rready,
    output logic [31:0]  csr_rdata,
    output logic [1:0]   csr_rresp,
    output logic         csr_irq,

    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic core_clk;
    logic reg_clk;
    logic core_rst_n;
    logic reg_rst_n;
    logic top_rst_n;
    logic core_in_reset;
    logic core_port_open;
    logic reg_port_open;

    clock_reset u_clock_reset (
        .clk_core       (clk_core),
        .clk_reg        (clk_reg),
        .clk_scan       (clk_scan),
        .rst_core_n     (rst_core_n),
        .rst_reg_n      (rst_reg_n),
        .scan_mode      (scan_mode),
        .core_clk       (core_clk),
        .reg_clk        (reg_clk),
        .core_rst_n     (core_rst_n),
        .reg_rst_n      (reg_rst_n),
        .core_port_open (core_port_open),
        .reg_port_open  (reg_port_open)
    );

    // ========================================================================
    // Registers
    // ========================================================================

    logic [5:0] cfg_cell_beats;
    logic [5:0] cfg_input_beats;
    logic [4:0] cfg_acc_shift;
    logic [4:0] cfg_h_shift;
    logic       core_busy;
    logic       bist_request;
    logic [7:0] bist_fail_result;
    logic [6:0] core_event;
    logic [6:0] core_event_held;
    logic       core_reset_status;

    // The status bit also takes the pin's own reset term, which rises before
    // the synchronized reset has passed its two plain flops. Only the read
    // data samples it.
    assign core_reset_status = core_in_reset || !core_port_open;

    csr_block u_csr_block (
        .clk               (reg_clk),
        .rst_n             (reg_rst_n),
        .port_open         (reg_port_open),
        .csr_awvalid       (csr_awvalid),
        .csr_awready       (csr_awready),
        .csr_awaddr        (csr_awaddr),
        .csr_wvalid        (csr_wvalid),
        .csr_wready        (csr_wready),
        .csr_wdata         (csr_wdata),
        .csr_wstrb         (csr_wstrb),
        .csr_bvalid        (csr_bvalid),
        .csr_bready        (csr_bready),
        .csr_bresp         (csr_bresp),
        .csr_arvalid       (csr_arvalid),
        .csr_arready       (csr_arready),
        .csr_araddr        (csr_araddr),
        .csr_rvalid        (csr_rvalid),
        .csr_rready        (csr_rready),
        .csr_rdata         (csr_rdata),
        .csr_rresp         (csr_rresp),
        .csr_irq           (csr_irq),
        .cell_beats        (cfg_cell_beats),
        .input_beats       (cfg_input_beats),
        .acc_shift         (cfg_acc_shift),
        .h_shift           (cfg_h_shift),
        .core_busy         (core_busy),
        .core_in_reset     (core_in_reset),
        .core_reset_status (core_reset_status),
        .timestep_done     (core_event_held[0]),
        .error_row         (core_event_held[1]),
        .error_x_last      (core_event_held[2]),
        .error_load        (core_event_held[3]),
        .bist_grant        (core_event_held[4]),
        .bist_refuse       (core_event_held[5]),
        .bist_finish       (core_event_held[6]),
        .bist_fail         (bist_fail_result),
        .bist_request      (bist_request)
    );

    event_stretch #(
        .WIDTH (7)
    ) u_event_stretch (
        .clk   (core_clk),
        .rst_n (top_rst_n),
        .pulse (core_event),
        .held  (core_event_held)
    );

    // ========================================================================
    // Streams in
    // ========================================================================

    logic         start_allowed;
    logic         engine_idle;
    logic         bist_close;
    logic         x_available;
    logic [63:0]  x_data;
    logic         x_final;
    logic         x_pop;
    logic         timestep_start;
    logic [5:0]   start_cell_beats;
    logic [4:0]   start_acc_shift;
    logic [4:0]   start_h_shift;
    logic         wt_beat_valid;
    logic         wt_beat_header;
    logic [127:0] wt_beat_data;
    logic         load_active;
    logic         beat_accepted;
    logic         error_x_last;

    stream_in u_stream_in (
        .clk              (core_clk),
        .rst_n            (top_rst_n),
        .port_open        (core_port_open),
        .x_tvalid         (x_tvalid),
        .x_tready         (x_tready),
        .x_tdata          (x_tdata),
        .x_tlast          (x_tlast),
        .wt_tvalid        (wt_tvalid),
        .wt_tready        (wt_tready),
        .wt_tdata         (wt_tdata),
        .wt_tlast         (wt_tlast),
        .cfg_cell_beats   (cfg_cell_beats),
        .cfg_input_beats  (cfg_input_beats),
        .cfg_acc_shift    (cfg_acc_shift),
        .cfg_h_shift      (cfg_h_shift),
        .start_allowed    (start_allowed),
        .engine_idle      (engine_idle),
        .bist_close       (bist_close),
        .x_available      (x_available),
        .x_data           (x_data),
        .x_final          (x_final),
        .x_pop            (x_pop),
        .timestep_start   (timestep_start),
        .start_cell_beats (start_cell_beats),
        .start_acc_shift  (start_acc_shift),
        .start_h_shift    (start_h_shift),
        .wt_beat_valid    (wt_beat_valid),
        .wt_beat_header   (wt_beat_header),
        .wt_beat_data     (wt_beat_data),
        .load_active      (load_active),
        .beat_accepted    (beat_accepted),
        .error_x_last     (error_x_last)
    );

    // ========================================================================
    // Weight dispatch
    // ========================================================================

    logic         load_valid;
    logic [2:0]   load_partition;
    logic [1:0]   load_element;
    logic [2:0]   load_target;
    logic [7:0]   load_address;
    logic [127:0] load_data;
    logic         hidden_load_valid;
    logic [5:0]   hidden_load_address;
    logic [63:0]  hidden_load_data;
    logic         error_load;

    weight_dispatch u_weight_dispatch (
        .clk            (core_clk),
        .rst_n          (top_rst_n),
        .beat_valid     (wt_beat_valid),
        .beat_header    (wt_beat_header),
        .beat_data      (wt_beat_data),
        .load_valid     (load_valid),
        .load_partition (load_partition),
        .load_element   (load_element),
        .load_target    (load_target),
        .load_address   (load_address),
        .load_data      (load_data),
        .hidden_valid   (hidden_load_valid),
        .hidden_address (hidden_load_address),
        .hidden_data    (hidden_load_data),
        .error_load     (error_load)
    );

    // ========================================================================
    // Broadcast
    // ========================================================================

    logic [5:0]  cell_beats_even;
    logic [5:0]  cell_beats_odd;
    logic [1:0]  ew_done_count;
    logic [5:0]  broadcast_hidden_address;
    logic [63:0] broadcast_hidden_data;
    logic [7:0]  credit;
    logic        bc_valid;
    logic [7:0]  bc_value;
    logic [9:0]  bc_column;
    logic        bc_last;
    logic        marker_sent;

    broadcaster u_broadcaster (
        .clk             (core_clk),
        .rst_n           (top_rst_n),
        .x_available     (x_available),
        .x_data          (x_data),
        .x_final         (x_final),
        .x_pop           (x_pop),
        .cell_beats_even (cell_beats_even),
        .cell_beats_odd  (cell_beats_odd),
        .ew_done_count   (ew_done_count),
        .hidden_address  (broadcast_hidden_address),
        .hidden_data     (broadcast_hidden_data),
        .credit          (credit),
        .bc_valid        (bc_valid),
        .bc_value        (bc_value),
        .bc_column       (bc_column),
        .bc_last         (bc_last),
        .marker_sent     (marker_sent)
    );

    // ========================================================================
    // Sequencing and h stream
    // ========================================================================

    logic [7:0]  acc_done;
    logic [7:0]  ew_valid;
    logic [63:0] ew_h;
    logic        ew_start;
    logic        ew_buffer;
    logic [6:0]  cfg_rows;
    logic [4:0]  ew_acc_shift;
    logic [4:0]  ew_h_shift;
    logic        row_valid;
    logic [5:0]  row_address;
    logic [5:0]  stream_hidden_address;
    logic [63:0] stream_hidden_data;
    logic        timestep_done;

    layer_sequencer u_layer_sequencer (
        .clk              (core_clk),
        .rst_n            (top_rst_n),
        .port_open        (core_port_open),
        .timestep_start   (timestep_start),
        .start_cell_beats (start_cell_beats),
        .start_acc_shift  (start_acc_shift),
        .start_h_shift    (start_h_shift),
        .marker_sent      (marker_sent),
        .load_active      (load_active),
        .start_allowed    (start_allowed),
        .engine_idle      (engine_idle),
        .busy             (core_busy),
        .cell_beats_even  (cell_beats_even),
        .cell_beats_odd   (cell_beats_odd),
        .ew_done_count    (ew_done_count),
        .acc_done         (acc_done),
        .ew_valid         (ew_valid),
        .ew_start         (ew_start),
        .ew_buffer        (ew_buffer),
        .cfg_rows         (cfg_rows),
        .cfg_acc_shift    (ew_acc_shift),
        .cfg_h_shift      (ew_h_shift),
        .row_valid        (row_valid),
        .row_address      (row_address),
        .hidden_address   (stream_hidden_address),
        .hidden_data      (stream_hidden_data),
        .h_tvalid         (h_tvalid),
        .h_tready         (h_tready),
        .h_tdata          (h_tdata),
        .h_tlast          (h_tlast),
        .timestep_done    (timestep_done)
    );

    hidden_buffer u_hidden_buffer (
        .clk            (core_clk),
        .scan_en        (scan_en),
        .load_valid     (hidden_load_valid),
        .load_address   (hidden_load_address),
        .load_data      (hidden_load_data),
        .row_valid      (row_valid),
        .row_address    (row_address),
        .row_data       (ew_h),
        .read_address_a (broadcast_hidden_address),
        .read_data_a    (broadcast_hidden_data),
        .read_address_b (stream_hidden_address),
        .read_data_b    (stream_hidden_data)
    );

    // ========================================================================
    // BIST
    // ========================================================================

    logic [7:0] bist_done;
    logic [7:0] bist_fail;
    logic       bist_start;
    logic       bist_grant;
    logic       bist_refuse;
    logic       bist_finish;

    bist_control u_bist_control (
        .clk            (core_clk),
        .rst_n          (top_rst_n),
        .bist_request   (bist_request),
        .engine_idle    (engine_idle),
        .load_active    (load_active),
        .beat_accepted  (beat_accepted),
        .partition_done (bist_done),
        .partition_fail (bist_fail),
        .bist_close     (bist_close),
        .bist_start     (bist_start),
        .grant          (bist_grant),
        .refuse         (bist_refuse),
        .finish         (bist_finish),
        .fail_result    (bist_fail_result)
    );

    // ========================================================================
    // Events to the register clock
    // ========================================================================

    logic [7:0] err_row;
    logic       error_row;

    assign error_row  = err_row != 8'd0;
    assign core_event = {bist_finish, bist_refuse, bist_grant, error_load, error_x_last, error_row, timestep_done};

    // ========================================================================
    // Spine
    // ========================================================================

    logic [7:0]   partition_rst_n;
    logic [3:0]   column_bc_valid;
    logic [31:0]  column_bc_value;
    logic [39:0]  column_bc_column;
    logic [3:0]   column_bc_last;
    logic [7:0]   partition_wl_valid;
    logic [7:0]   column_wl_element;
    logic [11:0]  column_wl_target;
    logic [31:0]  column_wl_address;
    logic [511:0] column_wl_data;
    logic [3:0]   column_ew_start;
    logic [3:0]   column_ew_buffer;
    logic [27:0]  column_cfg_rows;
    logic [19:0]  column_cfg_acc_shift;
    logic [19:0]  column_cfg_h_shift;
    logic [3:0]   column_bist_start;
    logic [7:0]   partition_credit;
    logic [7:0]   partition_acc_done;
    logic [7:0]   partition_err_row;
    logic [7:0]   partition_bist_done;
    logic [7:0]   partition_bist_fail;
    logic [7:0]   partition_ew_valid;
    logic [63:0]  partition_ew_h;

    spine_pipeline u_spine_pipeline (
        .clk                  (core_clk),
        .core_rst_n           (core_rst_n),
        .top_rst_n            (top_rst_n),
        .core_in_reset        (core_in_reset),
        .partition_rst_n      (partition_rst_n),
        .bc_valid             (bc_valid),
        .bc_value             (bc_value),
        .bc_column            (bc_column),
        .bc_last              (bc_last),
        .column_bc_valid      (column_bc_valid),
        .column_bc_value      (column_bc_value),
        .column_bc_column     (column_bc_column),
        .column_bc_last       (column_bc_last),
        .load_valid           (load_valid),
        .load_partition       (load_partition),
        .load_element         (load_element),
        .load_target          (load_target),
        .load_address         (load_address),
        .load_data            (load_data),
        .partition_wl_valid   (partition_wl_valid),
        .column_wl_element    (column_wl_element),
        .column_wl_target     (column_wl_target),
        .column_wl_address    (column_wl_address),
        .column_wl_data       (column_wl_data),
        .ew_start             (ew_start),
        .ew_buffer            (ew_buffer),
        .cfg_rows             (cfg_rows),
        .cfg_acc_shift        (ew_acc_shift),
        .cfg_h_shift          (ew_h_shift),
        .column_ew_start      (column_ew_start),
        .column_ew_buffer     (column_ew_buffer),
        .column_cfg_rows      (column_cfg_rows),
        .column_cfg_acc_shift (column_cfg_acc_shift),
        .column_cfg_h_shift   (column_cfg_h_shift),
        .bist_start           (bist_start),
        .column_bist_start    (column_bist_start),
        .partition_credit     (partition_credit),
        .partition_acc_done   (partition_acc_done),
        .partition_err_row    (partition_err_row),
        .partition_bist_done  (partition_bist_done),
        .partition_bist_fail  (partition_bist_fail),
        .partition_ew_valid   (partition_ew_valid),
        .partition_ew_h       (partition_ew_h),
        .credit               (credit),
        .acc_done             (acc_done),
        .err_row              (err_row),
        .bist_done            (bist_done),
        .bist_fail            (bist_fail),
        .ew_valid             (ew_valid),
        .ew_h                 (ew_h)
    );

    // ========================================================================
    // Partitions
    // ========================================================================

    // Top chain k runs through partition chains 2k and 2k+1 once stitched.
    // Out of test mode the chain inputs are held low at the top, so that no
    // path runs from a scan input across the die into a partition.
    logic [15:0] chain_in;

    assign chain_in = scan_in & {16{scan_mode}};

    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] partition_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    lstm_partition u_partition_0 (
        .clk           (core_clk),
        .rst_n         (partition_rst_n[0]),
        .bc_valid      (column_bc_valid[0]),
        .bc_value      (column_bc_value[7:0]),
        .bc_column     (column_bc_column[9:0]),
        .bc_last       (column_bc_last[0]),
        .bc_credit     (partition_credit[0]),
        .wl_valid      (partition_wl_valid[0]),
        .wl_element    (column_wl_element[1:0]),
        .wl_target     (column_wl_target[2:0]),
        .wl_address    (column_wl_address[7:0]),
        .wl_data       (column_wl_data[127:0]),
        .ew_start      (column_ew_start[0]),
        .ew_buffer     (column_ew_buffer[0]),
        .cfg_rows      (column_cfg_rows[6:0]),
        .cfg_acc_shift (column_cfg_acc_shift[4:0]),
        .cfg_h_shift   (column_cfg_h_shift[4:0]),
        .acc_done      (partition_acc_done[0]),
        .ew_valid      (partition_ew_valid[0]),
        .ew_h          (partition_ew_h[7:0]),
        .err_row       (partition_err_row[0]),
        .bist_start    (column_bist_start[0]),
        .bist_done     (partition_bist_done[0]),
        .bist_fail     (partition_bist_fail[0]),
        .scan_en       (scan_en),
        .scan_in       ({partition_scan_out[2], chain_in[1], partition_scan_out[0], chain_in[0]}),
        .scan_out      (partition_scan_out[3:0])
    );

    lstm_partition u_partition_1 (
        .clk           (core_clk),
        .rst_n         (partition_rst_n[1]),
        .bc_valid      (column_bc_valid[1]),
        .bc_value      (column_bc_value[15:8]),
        .bc_column     (column_bc_column[19:10]),
        .bc_last       (column_bc_last[1]),
        .bc_credit     (partition_credit[1]),
        .wl_valid      (partition_wl_valid[1]),
        .wl_element    (column_wl_element[3:2]),
        .wl_target     (column_wl_target[5:3]),
        .wl_address    (column_wl_address[15:8]),
        .wl_data       (column_wl_data[255:128]),
        .ew_start      (column_ew_start[1]),
        .ew_buffer     (column_ew_buffer[1]),
        .cfg_rows      (column_cfg_rows[13:7]),
        .cfg_acc_shift (column_cfg_acc_shift[9:5]),
        .cfg_h_shift   (column_cfg_h_shift[9:5]),
        .acc_done      (partition_acc_done[1]),
        .ew_valid      (partition_ew_valid[1]),
        .ew_h          (partition_ew_h[15:8]),
        .err_row       (partition_err_row[1]),
        .bist_start    (column_bist_start[1]),
        .bist_done     (partition_bist_done[1]),
        .bist_fail     (partition_bist_fail[1]),
        .scan_en       (scan_en),
        .scan_in       ({partition_scan_out[6], chain_in[3], partition_scan_out[4], chain_in[2]}),
        .scan_out      (partition_scan_out[7:4])
    );

    lstm_partition u_partition_2 (
        .clk           (core_clk),
        .rst_n         (partition_rst_n[2]),
        .bc_valid      (column_bc_valid[2]),
        .bc_value      (column_bc_value[23:16]),
        .bc_column     (column_bc_column[29:20]),
        .bc_last       (column_bc_last[2]),
        .bc_credit     (partition_credit[2]),
        .wl_valid      (partition_wl_valid[2]),
        .wl_element    (column_wl_element[5:4]),
        .wl_target     (column_wl_target[8:6]),
        .wl_address    (column_wl_address[23:16]),
        .wl_data       (column_wl_data[383:256]),
        .ew_start      (column_ew_start[2]),
        .ew_buffer     (column_ew_buffer[2]),
        .cfg_rows      (column_cfg_rows[20:14]),
        .cfg_acc_shift (column_cfg_acc_shift[14:10]),
        .cfg_h_shift   (column_cfg_h_shift[14:10]),
        .acc_done      (partition_acc_done[2]),
        .ew_valid      (partition_ew_valid[2]),
        .ew_h          (partition_ew_h[23:16]),
        .err_row       (partition_err_row[2]),
        .bist_start    (column_bist_start[2]),
        .bist_done     (partition_bist_done[2]),
        .bist_fail     (partition_bist_fail[2]),
        .scan_en       (scan_en),
        .scan_in       ({partition_scan_out[10], chain_in[5], partition_scan_out[8], chain_in[4]}),
        .scan_out      (partition_scan_out[11:8])
    );

    lstm_partition u_partition_3 (
        .clk           (core_clk),
        .rst_n         (partition_rst_n[3]),
        .bc_valid      (column_bc_valid[3]),
        .bc_value      (column_bc_value[31:24]),
        .bc_column     (column_bc_column[39:30]),
        .bc_last       (column_bc_last[3]),
        .bc_credit     (partition_credit[3]),
        .wl_valid      (partition_wl_valid[3]),
        .wl_element    (column_wl_element[7:6]),
        .wl_target     (column_wl_target[11:9]),
        .wl_address    (column_wl_address[31:24]),
        .wl_data       (column_wl_data[511:384]),
        .ew_start      (column_ew_start[3]),
        .ew_buffer     (column_ew_buffer[3]),
        .cfg_rows      (column_cfg_rows[27:21]),
        .cfg_acc_shift (column_cfg_acc_shift[19:15]),
        .cfg_h_shift   (column_cfg_h_shift[19:15]),
        .acc_done      (partition_acc_done[3]),
        .ew_valid      (partition_ew_valid[3]),
        .ew_h          (partition_ew_h[31:24]),
        .err_row       (partition_err_row[3]),
        .bist_start    (column_bist_start[3]),
        .bist_done     (partition_bist_done[3]),
        .bist_fail     (partition_bist_fail[3]),
        .scan_en       (scan_en),
        .scan_in       ({partition_scan_out[14], chain_in[7], partition_scan_out[12], chain_in[6]}),
        .scan_out      (partition_scan_out[15:12])
    );

    lstm_partition u_partition_4 (
        .clk           (core_clk),
        .rst_n         (partition_rst_n[4]),
        .bc_valid      (column_bc_valid[0]),
        .bc_value      (column_bc_value[7:0]),
        .bc_column     (column_bc_column[9:0]),
        .bc_last       (column_bc_last[0]),
        .bc_credit     (partition_credit[4]),
        .wl_valid      (partition_wl_valid[4]),
        .wl_element    (column_wl_element[1:0]),
        .wl_target     (column_wl_target[2:0]),
        .wl_address    (column_wl_address[7:0]),
        .wl_data       (column_wl_data[127:0]),
        .ew_start      (column_ew_start[0]),
        .ew_buffer     (column_ew_buffer[0]),
        .cfg_rows      (column_cfg_rows[6:0]),
        .cfg_acc_shift (column_cfg_acc_shift[4:0]),
        .cfg_h_shift   (column_cfg_h_shift[4:0]),
        .acc_done      (partition_acc_done[4]),
        .ew_valid      (partition_ew_valid[4]),
        .ew_h          (partition_ew_h[39:32]),
        .err_row       (partition_err_row[4]),
        .bist_start    (column_bist_start[0]),
        .bist_done     (partition_bist_done[4]),
        .bist_fail     (partition_bist_fail[4]),
        .scan_en       (scan_en),
        .scan_in       ({partition_scan_out[18], chain_in[9], partition_scan_out[16], chain_in[8]}),
        .scan_out      (partition_scan_out[19:16])
    );

    lstm_partition u_partition_5 (
        .clk           (core_clk),
        .rst_n         (partition_rst_n[5]),
        .bc_valid      (column_bc_valid[1]),
        .bc_value      (column_bc_value[15:8]),
        .bc_column     (column_bc_column[19:10]),
        .bc_last       (column_bc_last[1]),
        .bc_credit     (partition_credit[5]),
        .wl_valid      (partition_wl_valid[5]),
        .wl_element    (column_wl_element[3:2]),
        .wl_target     (column_wl_target[5:3]),
        .wl_address    (column_wl_address[15:8]),
        .wl_data       (column_wl_data[255:128]),
        .ew_start      (column_ew_start[1]),
        .ew_buffer     (column_ew_buffer[1]),
        .cfg_rows      (column_cfg_rows[13:7]),
        .cfg_acc_shift (column_cfg_acc_shift[9:5]),
        .cfg_h_shift   (column_cfg_h_shift[9:5]),
        .acc_done      (partition_acc_done[5]),
        .ew_valid      (partition_ew_valid[5]),
        .ew_h          (partition_ew_h[47:40]),
        .err_row       (partition_err_row[5]),
        .bist_start    (column_bist_start[1]),
        .bist_done     (partition_bist_done[5]),
        .bist_fail     (partition_bist_fail[5]),
        .scan_en       (scan_en),
        .scan_in       ({partition_scan_out[22], chain_in[11], partition_scan_out[20], chain_in[10]}),
        .scan_out      (partition_scan_out[23:20])
    );

    lstm_partition u_partition_6 (
        .clk           (core_clk),
        .rst_n         (partition_rst_n[6]),
        .bc_valid      (column_bc_valid[2]),
        .bc_value      (column_bc_value[23:16]),
        .bc_column     (column_bc_column[29:20]),
        .bc_last       (column_bc_last[2]),
        .bc_credit     (partition_credit[6]),
        .wl_valid      (partition_wl_valid[6]),
        .wl_element    (column_wl_element[5:4]),
        .wl_target     (column_wl_target[8:6]),
        .wl_address    (column_wl_address[23:16]),
        .wl_data       (column_wl_data[383:256]),
        .ew_start      (column_ew_start[2]),
        .ew_buffer     (column_ew_buffer[2]),
        .cfg_rows      (column_cfg_rows[20:14]),
        .cfg_acc_shift (column_cfg_acc_shift[14:10]),
        .cfg_h_shift   (column_cfg_h_shift[14:10]),
        .acc_done      (partition_acc_done[6]),
        .ew_valid      (partition_ew_valid[6]),
        .ew_h          (partition_ew_h[55:48]),
        .err_row       (partition_err_row[6]),
        .bist_start    (column_bist_start[2]),
        .bist_done     (partition_bist_done[6]),
        .bist_fail     (partition_bist_fail[6]),
        .scan_en       (scan_en),
        .scan_in       ({partition_scan_out[26], chain_in[13], partition_scan_out[24], chain_in[12]}),
        .scan_out      (partition_scan_out[27:24])
    );

    lstm_partition u_partition_7 (
        .clk           (core_clk),
        .rst_n         (partition_rst_n[7]),
        .bc_valid      (column_bc_valid[3]),
        .bc_value      (column_bc_value[31:24]),
        .bc_column     (column_bc_column[39:30]),
        .bc_last       (column_bc_last[3]),
        .bc_credit     (partition_credit[7]),
        .wl_valid      (partition_wl_valid[7]),
        .wl_element    (column_wl_element[7:6]),
        .wl_target     (column_wl_target[11:9]),
        .wl_address    (column_wl_address[31:24]),
        .wl_data       (column_wl_data[511:384]),
        .ew_start      (column_ew_start[3]),
        .ew_buffer     (column_ew_buffer[3]),
        .cfg_rows      (column_cfg_rows[27:21]),
        .cfg_acc_shift (column_cfg_acc_shift[19:15]),
        .cfg_h_shift   (column_cfg_h_shift[19:15]),
        .acc_done      (partition_acc_done[7]),
        .ew_valid      (partition_ew_valid[7]),
        .ew_h          (partition_ew_h[63:56]),
        .err_row       (partition_err_row[7]),
        .bist_start    (column_bist_start[3]),
        .bist_done     (partition_bist_done[7]),
        .bist_fail     (partition_bist_fail[7]),
        .scan_en       (scan_en),
        .scan_in       ({partition_scan_out[30], chain_in[15], partition_scan_out[28], chain_in[14]}),
        .scan_out      (partition_scan_out[31:28])
    );

    // Chains are stitched after placement
    assign scan_out = 16'd0;

endmodule
