// ============================================================================
// fakeregfile_64x64.sv : 64 x 64 register file simulation model
// ============================================================================

// ----------------------------------------------------------------------------
// Injected fault
// ----------------------------------------------------------------------------

// The testbench sets these. A position is 4 element + 3 (accumulator bank),
// the same in every partition, and -1 places no fault. A read fault makes
// the bit read as value. A transition fault keeps the stored bit from
// changing to value, so 0 is a cell that cannot fall and 1 one that
// cannot rise.
package fakeregfile_64x64_fault;
    int   position   = -1;
    int   address    = 0;
    int   bit_index  = 0;
    logic value      = 1'b0;
    bit   transition = 1'b0;
endpackage

module fakeregfile_64x64 (
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    output logic [63:0] rdata_out
);

    logic [63:0] memory [64];

    // Position from the instance path
    int own_position = -2;

    function automatic bit path_holds(string path, string text);
        for (int start = 0; start + text.len() <= path.len(); start++) begin
            if (path.substr(start, start + text.len() - 1) == text) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    initial begin
        string path;
        int    element;
        path    = $sformatf("%m");
        element = -1;
        for (int index = 0; index < 4; index++) begin
            if (path_holds(path, $sformatf("u_element_%0d", index))) element = index;
        end
        if (element >= 0 && path_holds(path, "accumulator_bank")) own_position = 4 * element + 3;
    end

    function automatic logic [63:0] read_word(logic [5:0] address);
        logic [63:0] word;
        word = memory[address];
        if (own_position == fakeregfile_64x64_fault::position &&
            !fakeregfile_64x64_fault::transition &&
            int'(address) == fakeregfile_64x64_fault::address) begin
            word[fakeregfile_64x64_fault::bit_index] = fakeregfile_64x64_fault::value;
        end
        return word;
    endfunction

    function automatic logic [63:0] stored_word(logic [5:0] address, logic [63:0] data);
        logic [63:0] word;
        int          faulty_bit;
        word       = data;
        faulty_bit = fakeregfile_64x64_fault::bit_index;
        if (own_position == fakeregfile_64x64_fault::position &&
            fakeregfile_64x64_fault::transition &&
            int'(address) == fakeregfile_64x64_fault::address &&
            word[faulty_bit] === fakeregfile_64x64_fault::value) begin
            word[faulty_bit] = memory[address][faulty_bit];
        end
        return word;
    endfunction

    // Bit-masked write
    always_ff @(posedge wclk) begin
        if (wen_in !== 1'b0) begin
            if ($isunknown(waddr_in)) begin
                for (int word = 0; word < 64; word++) begin
                    memory[word] <= 'x;
                end
            end else if (wen_in === 1'b1) begin
                memory[waddr_in] <= stored_word(waddr_in,
                                                (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in));
            end else begin
                memory[waddr_in] <= 'x;
            end
        end
    end

    // Read data is valid only in the cycle after a read. A read of the word
    // written at the same edge returns unknown data.
    always_ff @(posedge rclk) begin
        if (ren_in !== 1'b1 || $isunknown(raddr_in)) begin
            rdata_out <= 'x;
        end else if (wen_in !== 1'b0 && (waddr_in === raddr_in || $isunknown(waddr_in))) begin
            rdata_out <= 'x;
        end else begin
            rdata_out <= read_word(raddr_in);
        end
    end

endmodule
