// ============================================================================
// csr_block.sv : AXI4-Lite register file on the register clock
// ============================================================================

module csr_block (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_open,

    input  logic        csr_awvalid,
    output logic        csr_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] csr_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        csr_wvalid,
    output logic        csr_wready,
    input  logic [31:0] csr_wdata,
    input  logic [3:0]  csr_wstrb,
    output logic        csr_bvalid,
    input  logic        csr_bready,
    output logic [1:0]  csr_bresp,
    input  logic        csr_arvalid,
    output logic        csr_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] csr_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        csr_rvalid,
    input  logic        csr_rready,
    output logic [31:0] csr_rdata,
    output logic [1:0]  csr_rresp,
    output logic        csr_irq,

    output logic [5:0]  cell_beats,
    output logic [5:0]  input_beats,
    output logic [4:0]  acc_shift,
    output logic [4:0]  h_shift,

    input  logic        core_busy,
    input  logic        core_in_reset,
    input  logic        core_reset_status,
    input  logic        timestep_done,
    input  logic        error_row,
    input  logic        error_x_last,
    input  logic        error_load,
    input  logic        bist_grant,
    input  logic        bist_refuse,
    input  logic        bist_finish,
    input  logic [7:0]  bist_fail,
    output logic        bist_request
);

    localparam logic [1:0]  RESP_OKAY   = 2'b00;
    localparam logic [1:0]  RESP_SLVERR = 2'b10;
    localparam logic [31:0] IDENTIFIER  = 32'h4A4C_5354;

    localparam logic [9:0] INDEX_ID             = 10'd0;
    localparam logic [9:0] INDEX_LAYER          = 10'd1;
    localparam logic [9:0] INDEX_SCALE          = 10'd2;
    localparam logic [9:0] INDEX_STATUS         = 10'd3;
    localparam logic [9:0] INDEX_ERROR          = 10'd4;
    localparam logic [9:0] INDEX_IRQ_ENABLE     = 10'd5;
    localparam logic [9:0] INDEX_IRQ_STATUS     = 10'd6;
    localparam logic [9:0] INDEX_BIST_CONTROL   = 10'd7;
    localparam logic [9:0] INDEX_BIST_RESULT    = 10'd8;
    localparam logic [9:0] INDEX_TIMESTEP_COUNT = 10'd9;

    // ========================================================================
    // Registers
    // ========================================================================

    logic [2:0]  error_flags;
    logic [2:0]  irq_enable;
    logic [2:0]  irq_status;
    logic        bist_run;
    logic        bist_pending;
    logic [7:0]  bist_fail_flags;
    logic        bist_done;
    logic [31:0] timestep_count;

    // ========================================================================
    // Write channel
    // ========================================================================

    typedef enum logic [1:0] {
        WRITE_COLLECT,
        WRITE_BIST,
        WRITE_RESPOND
    } write_state_t;

    // The readies, responses and interrupt close at once when the reset pin
    // falls, ahead of the synchronized internal reset
    logic address_ready;
    logic data_ready;
    logic read_ready;
    logic write_response;
    logic read_response;
    logic irq_level;

    assign csr_awready = address_ready && port_open;
    assign csr_wready  = data_ready && port_open;
    assign csr_arready = read_ready && port_open;
    assign csr_bvalid  = write_response && port_open;
    assign csr_rvalid  = read_response && port_open;
    assign csr_irq     = irq_level && port_open;

    write_state_t write_state;
    logic         address_held;
    logic         data_held;
    logic [9:0]   write_index;
    logic         write_unmapped;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]  write_data;
    logic [3:0]   write_strobe;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         write_now;
    logic         bist_ask;

    always_ff @(posedge clk) begin
        if (csr_awvalid && csr_awready) begin
            write_index    <= csr_awaddr[11:2];
            write_unmapped <= csr_awaddr[11:2] > INDEX_TIMESTEP_COUNT;
        end
        if (csr_wvalid && csr_wready) begin
            write_data   <= csr_wdata;
            write_strobe <= csr_wstrb;
        end
    end

    assign write_now = write_state == WRITE_COLLECT && address_held && data_held;
    assign bist_ask  = write_index == INDEX_BIST_CONTROL
                    && write_strobe[0]
                    && write_data[0]
                    && !bist_run;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_state    <= WRITE_COLLECT;
            address_held   <= 1'b0;
            data_held      <= 1'b0;
            address_ready  <= 1'b0;
            data_ready     <= 1'b0;
            write_response <= 1'b0;
            csr_bresp      <= RESP_OKAY;
        end else begin
            case (write_state)
                WRITE_COLLECT: begin
                    if (csr_awvalid && csr_awready) begin
                        address_held <= 1'b1;
                    end
                    if (csr_wvalid && csr_wready) begin
                        data_held <= 1'b1;
                    end
                    address_ready <= !address_held && !(csr_awvalid && csr_awready);
                    data_ready    <= !data_held && !(csr_wvalid && csr_wready);
                    if (write_now) begin
                        if (bist_ask) begin
                            write_state <= WRITE_BIST;
                        end else begin
                            write_state    <= WRITE_RESPOND;
                            write_response <= 1'b1;
                            csr_bresp      <= write_unmapped ? RESP_SLVERR : RESP_OKAY;
                        end
                    end
                end
                WRITE_BIST: begin
                    if (core_in_reset || bist_refuse || bist_grant) begin
                        write_state    <= WRITE_RESPOND;
                        write_response <= 1'b1;
                        csr_bresp      <= !core_in_reset && bist_grant ? RESP_OKAY : RESP_SLVERR;
                    end
                end
                default: begin
                    if (csr_bvalid && csr_bready) begin
                        write_state    <= WRITE_COLLECT;
                        address_held   <= 1'b0;
                        data_held      <= 1'b0;
                        address_ready  <= 1'b1;
                        data_ready     <= 1'b1;
                        write_response <= 1'b0;
                    end
                end
            endcase
        end
    end

    // ========================================================================
    // Register updates
    // ========================================================================

    logic       write_apply;
    logic [2:0] clear_error;
    logic [2:0] clear_irq;
    logic [2:0] error_set;
    logic [2:0] irq_set;

    assign write_apply = write_now && !write_unmapped;

    assign clear_error = write_apply && write_index == INDEX_ERROR && write_strobe[0]
                       ? write_data[2:0] : 3'd0;
    assign clear_irq   = write_apply && write_index == INDEX_IRQ_STATUS && write_strobe[0]
                       ? write_data[2:0] : 3'd0;

    assign error_set = {error_load, error_x_last, error_row};
    assign irq_set   = {error_set != 3'd0, bist_finish && bist_run, timestep_done};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cell_beats  <= 6'd63;
            input_beats <= 6'd63;
            acc_shift   <= 5'd1;
            h_shift     <= 5'd23;
            irq_enable  <= 3'd0;
        end else if (write_apply) begin
            if (write_index == INDEX_LAYER && write_strobe[0]) begin
                cell_beats <= write_data[5:0];
            end
            if (write_index == INDEX_LAYER && write_strobe[1]) begin
                input_beats <= write_data[13:8];
            end
            if (write_index == INDEX_SCALE && write_strobe[0]) begin
                acc_shift <= write_data[4:0];
            end
            if (write_index == INDEX_SCALE && write_strobe[1]) begin
                h_shift <= write_data[12:8];
            end
            if (write_index == INDEX_IRQ_ENABLE && write_strobe[0]) begin
                irq_enable <= write_data[2:0];
            end
        end
    end

    // An event that meets a write-one-to-clear of its bit stays set
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_flags <= 3'd0;
            irq_status  <= 3'd0;
            irq_level   <= 1'b0;
        end else begin
            error_flags <= (error_flags & ~clear_error) | error_set;
            irq_status  <= (irq_status & ~clear_irq) | irq_set;
            irq_level   <= (irq_status & irq_enable) != 3'd0;
        end
    end

    // ========================================================================
    // BIST
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_pending    <= 1'b0;
            bist_run        <= 1'b0;
            bist_done       <= 1'b0;
            bist_fail_flags <= 8'd0;
        end else begin
            if (write_now && bist_ask) begin
                bist_pending <= 1'b1;
            end else if (write_state == WRITE_BIST && (core_in_reset || bist_refuse || bist_grant)) begin
                bist_pending <= 1'b0;
            end

            if (core_in_reset) begin
                bist_run <= 1'b0;
            end else if (write_state == WRITE_BIST && bist_grant) begin
                bist_run        <= 1'b1;
                bist_done       <= 1'b0;
                bist_fail_flags <= 8'd0;
            end else if (bist_run && bist_finish) begin
                bist_run        <= 1'b0;
                bist_done       <= 1'b1;
                bist_fail_flags <= bist_fail;
            end
        end
    end

    assign bist_request = bist_pending || bist_run;

    // ========================================================================
    // Timestep count
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n || core_in_reset) begin
            timestep_count <= 32'd0;
        end else if (timestep_done) begin
            timestep_count <= timestep_count + 32'd1;
        end
    end

    // ========================================================================
    // Read channel
    // ========================================================================

    logic [31:0] read_value;
    logic        read_unmapped;

    always_comb begin
        read_value    = 32'd0;
        read_unmapped = 1'b0;
        case (csr_araddr[11:2])
            INDEX_ID:             read_value = IDENTIFIER;
            INDEX_LAYER:          read_value = {18'd0, input_beats, 2'd0, cell_beats};
            INDEX_SCALE:          read_value = {19'd0, h_shift, 3'd0, acc_shift};
            INDEX_STATUS:         read_value = {29'd0, bist_run, core_reset_status, core_busy};
            INDEX_ERROR:          read_value = {29'd0, error_flags};
            INDEX_IRQ_ENABLE:     read_value = {29'd0, irq_enable};
            INDEX_IRQ_STATUS:     read_value = {29'd0, irq_status};
            INDEX_BIST_CONTROL:   read_value = {31'd0, bist_run};
            INDEX_BIST_RESULT:    read_value = {23'd0, bist_done, bist_fail_flags};
            INDEX_TIMESTEP_COUNT: read_value = timestep_count;
            default:              read_unmapped = 1'b1;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_ready    <= 1'b0;
            read_response <= 1'b0;
            csr_rresp     <= RESP_OKAY;
        end else if (csr_arvalid && csr_arready) begin
            read_ready    <= 1'b0;
            read_response <= 1'b1;
            csr_rresp     <= read_unmapped ? RESP_SLVERR : RESP_OKAY;
        end else if (read_response) begin
            read_ready    <= csr_rvalid && csr_rready;
            read_response <= !(csr_rvalid && csr_rready);
        end else begin
            read_ready  <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (csr_arvalid && csr_arready) begin
            csr_rdata <= read_value;
        end
    end

endmodule
