// Bench model of the kit's 1024x64 SRAM, written from its datasheet
`timescale 1ns/1ps
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [9:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [9:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    // Pin checks wait for the bench's first reset, because netlists start from random states.
    localparam int SETTLE_EDGES = 16;

    logic [63:0] memory [0:1023];
    logic [63:0] output_data;
    int unsigned edges = 0;

    assign A_DOUT = output_data;

    // fault injection
    string fault_text;
    int    fault_bit = 0;
    bit    fault_upper = 0;
    logic [63:0] fault_mask = '1;

    function automatic bit path_contains(input string path, input string part);
        if (part.len() == 0)
            return 0;
        for (int i = 0; i + part.len() <= path.len(); i++)
            if (path.substr(i, i + part.len() - 1) == part)
                return 1;
        return 0;
    endfunction

    // With +sram_fault_upper the stuck bit is seen only at addresses 512 to 1023, so that a march over the lower
    // half alone misses it.
    initial begin
        if (!$value$plusargs("sram_fault_bit=%d", fault_bit))
            fault_bit = 0;
        fault_upper = $test$plusargs("sram_fault_upper");
        if ($value$plusargs("sram_fault=%s", fault_text) && path_contains($sformatf("%m"), fault_text)) begin
            fault_mask[fault_bit] = 1'b0;
            if (fault_upper)
                $display("BENCH NOTE: %m has BIST write data bit %0d stuck at 0 at addresses 512 to 1023", fault_bit);
            else
                $display("BENCH NOTE: %m has BIST write data bit %0d stuck at 0", fault_bit);
        end
    end

    // port select
    logic        select_men;
    logic        select_wen;
    logic        select_ren;
    logic [9:0]  select_address;
    logic [63:0] select_data;
    logic [63:0] select_mask;

    always_comb begin
        if (A_BIST_EN) begin
            select_men     = A_BIST_MEN;
            select_wen     = A_BIST_WEN;
            select_ren     = A_BIST_REN;
            select_address = A_BIST_ADDR;
            // The stuck bit sits on the BIST write data, so functional writes and a reloaded case stay intact.
            if (fault_upper && A_BIST_ADDR[9] !== 1'b1)
                select_data = A_BIST_DIN;
            else
                select_data = A_BIST_DIN & fault_mask;
            select_mask    = A_BIST_BM;
        end else begin
            select_men     = A_MEN;
            select_wen     = A_WEN;
            select_ren     = A_REN;
            select_address = A_ADDR;
            select_data    = A_DIN;
            select_mask    = A_BM;
        end
    end

    // pins of the previous edge
    logic previous_bist_en;
    logic previous_men;
    logic previous_bist_men;

    // The BIST clock is the same net as A_CLK in this design, so one edge serves both ports.
    always @(posedge A_CLK) begin
        logic [63:0] written;

        // pin rules
        if (edges >= SETTLE_EDGES) begin
            if ($isunknown({A_BIST_EN, A_MEN, A_BIST_MEN}))
                $error("%m: unknown enable (A_BIST_EN %b A_MEN %b A_BIST_MEN %b)", A_BIST_EN, A_MEN, A_BIST_MEN);
            if (A_DLY !== 1'b1)
                $error("%m: A_DLY is %b, not tied high", A_DLY);
            if (A_BIST_EN !== previous_bist_en && (A_MEN || A_BIST_MEN || previous_men || previous_bist_men))
                $error("%m: A_BIST_EN changed to %b with a memory enable high on one side of the change", A_BIST_EN);
            if (select_men === 1'b1 && $isunknown({select_wen, select_ren, select_address}))
                $error("%m: unknown control or address while enabled");
        end
        previous_bist_en  <= A_BIST_EN;
        previous_men      <= A_MEN;
        previous_bist_men <= A_BIST_MEN;
        edges <= edges + 1;

        // write, read and write-through
        if (select_men === 1'b1) begin
            if (select_wen === 1'b1) begin
                written = (memory[select_address] & ~select_mask) | (select_data & select_mask);
                memory[select_address] <= written;
                if (select_ren === 1'b1)
                    output_data <= written;
            end else if (select_ren === 1'b1) begin
                output_data <= memory[select_address];
            end
        end
    end

endmodule
