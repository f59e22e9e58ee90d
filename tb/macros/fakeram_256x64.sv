// ============================================================================
// fakeram_256x64.sv : single-port 256 x 64 SRAM simulation model
// ============================================================================

// ----------------------------------------------------------------------------
// Injected fault
// ----------------------------------------------------------------------------

// The testbench sets these. A position is 4 element + 2 (pointer bank),
// the same in every partition, and -1 places no fault. A read fault makes
// the bit read as value. A transition fault keeps the stored bit from
// changing to value, so 0 is a cell that cannot fall and 1 one that
// cannot rise.
package fakeram_256x64_fault;
    int   position   = -1;
    int   address    = 0;
    int   bit_index  = 0;
    logic value      = 1'b0;
    bit   transition = 1'b0;
endpackage

module fakeram_256x64 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [63:0]  wd_in,
    output logic [63:0]  rd_out
);

    logic [63:0] memory [256];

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
        if (element >= 0 && path_holds(path, "pointer_bank")) own_position = 4 * element + 2;
    end

    function automatic logic [63:0] read_word(logic [7:0] address);
        logic [63:0] word;
        word = memory[address];
        if (own_position == fakeram_256x64_fault::position &&
            !fakeram_256x64_fault::transition &&
            int'(address) == fakeram_256x64_fault::address) begin
            word[fakeram_256x64_fault::bit_index] = fakeram_256x64_fault::value;
        end
        return word;
    endfunction

    function automatic logic [63:0] stored_word(logic [7:0] address, logic [63:0] data);
        logic [63:0] word;
        int          faulty_bit;
        word       = data;
        faulty_bit = fakeram_256x64_fault::bit_index;
        if (own_position == fakeram_256x64_fault::position &&
            fakeram_256x64_fault::transition &&
            int'(address) == fakeram_256x64_fault::address &&
            word[faulty_bit] === fakeram_256x64_fault::value) begin
            word[faulty_bit] = memory[address][faulty_bit];
        end
        return word;
    endfunction

    // Read data is valid only in the cycle after a read. Every other cycle,
    // and every unknown control or address, gives unknown data, so that a
    // four-state simulation shows any use of it.
    always_ff @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
            rd_out <= read_word(addr_in);
        end else begin
            rd_out <= 'x;
        end
    end

    // Write, corrupting what an unknown control or address could reach
    always_ff @(posedge clk) begin
        if (ce_in !== 1'b0 && we_in !== 1'b0) begin
            if ($isunknown(addr_in)) begin
                for (int word = 0; word < 256; word++) begin
                    memory[word] <= 'x;
                end
            end else if (ce_in === 1'b1 && we_in === 1'b1) begin
                memory[addr_in] <= stored_word(addr_in, wd_in);
            end else begin
                memory[addr_in] <= 'x;
            end
        end
    end

endmodule
