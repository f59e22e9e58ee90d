// ============================================================================
// stream_out.sv : two-entry hidden vector output buffer
// ============================================================================

module stream_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_open,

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

    // The head entry drives the h ports through one AND gate with port_open,
    // which the asynchronous core reset clears, so that the ports fall as soon
    // as rst_core_n is asserted, ahead of the pipelined internal reset. While
    // the port is closed no beat is popped. The tail entry holds a second
    // beat while the head waits. h_tready reaches only the one selection in
    // ready_select ahead of the head, count, valid and last-accepted flops;
    // both next states that it chooses between, reset included, are computed
    // without it. A pop takes place where h_tready is high while h_tvalid is,
    // so the state when ready is that of a pop whenever h_tvalid is high. The
    // tail is written by every push into a buffer that is not empty, whatever
    // h_tready does.
    logic [64:0]  head;
    logic         head_valid;
    logic [64:0]  tail;
    logic [64:0]  fill_beat;
    logic [64:0]  head_if_ready;
    logic [64:0]  head_if_idle;
    logic [1:0]   count;
    logic         push;
    logic [1:0]   count_held;
    logic [1:0]   count_popped;
    logic [1:0]   count_if_ready;
    logic         valid_if_ready;
    logic         valid_if_idle;
    logic [68:0]  state_popped;
    logic [68:0]  state_if_ready;
    logic [68:0]  state_if_idle;
    logic [68:0]  state_next;

    assign push           = fill_valid;
    assign fill_ready     = count != 2'd2;
    assign fill_beat      = {fill_last, fill_data};
    assign count_held     = count + {1'b0, push};
    assign count_popped   = count_held - 2'd1;
    assign count_if_ready = head_valid ? count_popped : count_held;
    assign valid_if_ready = count_if_ready != 2'd0;
    assign valid_if_idle  = count_held != 2'd0;

    // Head: an empty buffer takes the beat pushed; a pop takes the tail when
    // it holds a beat and otherwise the beat pushed, which is shown only if
    // one was pushed.
    assign head_if_idle   = (!head_valid && push) ? fill_beat : head;
    assign head_if_ready  = !head_valid ? head_if_idle : ((count == 2'd2) ? tail : fill_beat);

    assign state_popped   = {count_if_ready, valid_if_ready, head_valid && head[64], head_if_ready};
    assign state_if_idle  = rst_n ? {count_held, valid_if_idle, 1'b0, head_if_idle} : '0;
    assign state_if_ready = (rst_n && port_open) ? state_popped : state_if_idle;

    ready_select #(
        .WIDTH (69)
    ) u_ready_select (
        .ready      (h_tready),
        .when_idle  (state_if_idle),
        .difference (state_if_ready ^ state_if_idle),
        .state_next (state_next)
    );

    // Head, occupancy, valid and the last beat accepted
    always_ff @(posedge clk) begin
        {count, head_valid, accepted_last, head} <= state_next;
    end

    // Tail
    always_ff @(posedge clk) begin
        if (push && head_valid) begin
            tail <= fill_beat;
        end
    end

    // Ports
    assign h_tvalid = head_valid && port_open;
    assign h_tdata  = head[63:0] & {64{port_open}};
    assign h_tlast  = head[64] && port_open;

endmodule
