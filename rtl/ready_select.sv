// ============================================================================
// ready_select.sv : next state chosen by a late ready input
// ============================================================================
// A word of next state computed both ways, chosen by a ready input that
// arrives late from outside the engine. The word when idle comes in whole,
// and the word when ready as its difference from it, so that the ready
// input meets each bit in one AND gate and one exclusive OR, in its true
// polarity only. Synthesis keeps the module's border, so that the ready
// input passes only this one level of selection before the registers.

module ready_select #(
    parameter int WIDTH = 1
) (
    input  logic             ready,
    input  logic [WIDTH-1:0] when_idle,
    input  logic [WIDTH-1:0] difference,
    output logic [WIDTH-1:0] state_next
);

    assign state_next = when_idle ^ ({WIDTH{ready}} & difference);

endmodule
