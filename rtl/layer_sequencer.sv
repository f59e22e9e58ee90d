// ============================================================================
// layer_sequencer.sv : timestep phases, element-wise start and h stream
// ============================================================================

module layer_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_open,

    input  logic        timestep_start,
    input  logic [5:0]  start_cell_beats,
    input  logic [4:0]  start_acc_shift,
    input  logic [4:0]  start_h_shift,
    input  logic        marker_sent,
    input  logic        load_active,

    output logic        start_allowed,
    output logic        engine_idle,
    output logic        busy,
    output logic [5:0]  cell_beats_even,
    output logic [5:0]  cell_beats_odd,
    output logic [1:0]  ew_done_count,

    input  logic [7:0]  acc_done,
    input  logic [7:0]  ew_valid,
    output logic        ew_start,
    output logic        ew_buffer,
    output logic [6:0]  cfg_rows,
    output logic [4:0]  cfg_acc_shift,
    output logic [4:0]  cfg_h_shift,

    output logic        row_valid,
    output logic [5:0]  row_address,
    output logic [5:0]  hidden_address,
    input  logic [63:0] hidden_data,

    output logic        h_tvalid,
    input  logic        h_tready,
    output logic [63:0] h_tdata,
    output logic        h_tlast,

    output logic        timestep_done
);

    // ========================================================================
    // Sampled configuration
    // ========================================================================

    // One copy per accumulator buffer: timestep t uses copy t mod 2
    logic       start_copy;
    logic [5:0] copy_cell_beats[2];
    logic [4:0] copy_acc_shift[2];
    logic [4:0] copy_h_shift[2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_copy <= 1'b0;
        end else if (timestep_start) begin
            start_copy <= !start_copy;
        end
    end

    always_ff @(posedge clk) begin
        if (timestep_start) begin
            copy_cell_beats[start_copy] <= start_cell_beats;
            copy_acc_shift[start_copy]  <= start_acc_shift;
            copy_h_shift[start_copy]    <= start_h_shift;
        end
    end

    assign cell_beats_even = copy_cell_beats[0];
    assign cell_beats_odd  = copy_cell_beats[1];

    // ========================================================================
    // Timestep counts
    // ========================================================================

    logic [2:0] started_count;
    logic [2:0] marked_count;
    logic [2:0] finished_count;
    logic       h_active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            started_count  <= 3'd0;
            marked_count   <= 3'd0;
            finished_count <= 3'd0;
        end else begin
            started_count  <= started_count + 3'(timestep_start);
            marked_count   <= marked_count + 3'(marker_sent);
            finished_count <= finished_count + 3'(timestep_done);
        end
    end

    // A marker of t is sent only after h(t-1) was broadcast, so it also
    // shows that the element-wise phase of t-1 has ended
    assign start_allowed = started_count == marked_count;
    assign engine_idle   = started_count == finished_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= !engine_idle || load_active;
        end
    end

    // ========================================================================
    // Accumulation complete
    // ========================================================================

    logic [7:0] done_flag;
    logic       acc_ready;
    logic       ew_launch;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_flag <= 8'd0;
            acc_ready <= 1'b0;
        end else begin
            if (&done_flag) begin
                done_flag <= acc_done;
            end else begin
                done_flag <= done_flag | acc_done;
            end
            if (&done_flag) begin
                acc_ready <= 1'b1;
            end else if (ew_launch) begin
                acc_ready <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Element-wise phase
    // ========================================================================

    // h(t) may overwrite the hidden buffer only after the last beat of h(t-1)
    // has been accepted
    logic       ew_parity;
    logic       ew_active;
    logic [5:0] h_beats;
    logic [6:0] rows_written;
    logic [1:0] ew_ended;

    assign ew_launch = acc_ready && !h_active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ew_start  <= 1'b0;
            ew_parity <= 1'b0;
        end else begin
            ew_start <= ew_launch;
            if (ew_launch) begin
                ew_parity <= !ew_parity;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (ew_launch) begin
            ew_buffer     <= ew_parity;
            cfg_rows      <= {1'b0, copy_cell_beats[ew_parity]} + 7'd1;
            cfg_acc_shift <= copy_acc_shift[ew_parity];
            cfg_h_shift   <= copy_h_shift[ew_parity];
            h_beats       <= copy_cell_beats[ew_parity];
        end
    end

    // Every partition returns its rows at the same latency, so partition 0
    // stands for all eight
    assign row_valid   = ew_valid[0] && ew_active;
    assign row_address = rows_written[5:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ew_active    <= 1'b0;
            rows_written <= 7'd0;
            ew_ended     <= 2'd0;
        end else if (ew_launch) begin
            ew_active    <= 1'b1;
            rows_written <= 7'd0;
        end else if (row_valid) begin
            rows_written <= rows_written + 7'd1;
            if (rows_written[5:0] == h_beats) begin
                ew_active <= 1'b0;
                ew_ended  <= ew_ended + 2'd1;
            end
        end
    end

    assign ew_done_count = ew_ended;

    // ========================================================================
    // Hidden vector stream
    // ========================================================================

    logic [6:0] read_index;
    logic       fill_ready;
    logic       fill_valid;
    logic       fill_last;
    logic       accepted_last;

    assign hidden_address = read_index[5:0];
    assign fill_valid     = h_active && read_index < rows_written && fill_ready;
    assign fill_last      = read_index[5:0] == h_beats;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            h_active   <= 1'b0;
            read_index <= 7'd0;
        end else if (ew_launch) begin
            h_active   <= 1'b1;
            read_index <= 7'd0;
        end else begin
            if (fill_valid) begin
                read_index <= read_index + 7'd1;
            end
            if (accepted_last) begin
                h_active <= 1'b0;
            end
        end
    end

    stream_out u_stream_out (
        .clk           (clk),
        .rst_n         (rst_n),
        .port_open     (port_open),
        .fill_valid    (fill_valid),
        .fill_data     (hidden_data),
        .fill_last     (fill_last),
        .fill_ready    (fill_ready),
        .h_tvalid      (h_tvalid),
        .h_tready      (h_tready),
        .h_tdata       (h_tdata),
        .h_tlast       (h_tlast),
        .accepted_last (accepted_last)
    );

    assign timestep_done = accepted_last;

    // ========================================================================
    // Assertions
    // ========================================================================

    // Assertions hold only after eight cycles of reset. The state before the
    // first reset is arbitrary, and a reset pipeline that starts from it can
    // show a few low cycles that are no reset.
    logic [3:0] reset_cycles = 4'd0;
    logic       reset_seen   = 1'b0;

    always_ff @(posedge clk) begin
        if (rst_n !== 1'b0) begin
            reset_cycles <= 4'd0;
        end else if (reset_cycles != 4'd15) begin
            reset_cycles <= reset_cycles + 4'd1;
        end
        if (reset_cycles == 4'd8) begin
            reset_seen <= 1'b1;
        end
    end

    ew_rows_aligned : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
        ew_valid == 8'h00 || ew_valid == 8'hFF);

    acc_single : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
        &done_flag |-> !acc_ready);

endmodule
