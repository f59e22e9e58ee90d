// ============================================================================
// stream_out.sv : two-entry hidden vector output buffer
// ============================================================================

module stream_out (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        fill_valid,
    input  logic [63:0] fill_data,
    input  logic        fill_last,
    output logic        fill_ready,

    output logic        h_tvalid,
    input  logic        h_tready,
    output logic [63:0] h_tdata,
    output logic        h_tlast,

    output logic        accepted_last
);

    logic [63:0] entry_data [2];
    logic [1:0]  entry_last;
    logic [1:0]  count;
    logic        read_pointer;
    logic        write_pointer;
    logic        push;
    logic        pop;
    logic [1:0]  count_held;
    logic [1:0]  count_popped;
    logic [1:0]  count_next;

    // h_tready reaches only the pointer, count and valid flops, and the
    // entries never move. The beat shown is selected by the read pointer
    // flop, so h_tdata and h_tlast pass one multiplexer after their flops.
    // h_tready arrives late from outside and also needs hold padding, so it
    // only selects between next states computed without it.
    assign push         = fill_valid;
    assign pop          = h_tvalid && h_tready;
    assign fill_ready   = count != 2'd2;
    assign count_held   = count + {1'b0, push};
    assign count_popped = count_held - 2'd1;
    assign count_next   = pop ? count_popped : count_held;

    // Entries
    always_ff @(posedge clk) begin
        if (push) begin
            entry_data[write_pointer] <= fill_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_last <= 2'b00;
        end else if (push) begin
            entry_last[write_pointer] <= fill_last;
        end
    end

    // Pointers and occupancy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count         <= 2'd0;
            read_pointer  <= 1'b0;
            write_pointer <= 1'b0;
            h_tvalid      <= 1'b0;
        end else begin
            count         <= count_next;
            read_pointer  <= read_pointer ^ pop;
            write_pointer <= write_pointer ^ push;
            h_tvalid      <= pop ? (count_popped != 2'd0) : (count_held != 2'd0);
        end
    end

    assign h_tdata = entry_data[read_pointer];
    assign h_tlast = entry_last[read_pointer];

    // Last beat accepted
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accepted_last <= 1'b0;
        end else begin
            accepted_last <= pop && h_tlast;
        end
    end

endmodule
