// 64x64 single-port SRAM with read capture register and local BIST compare
module sram_64x64 (
    input  logic        clk,
    input  logic        cs,
    input  logic        we,
    input  logic [5:0]  addr,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask,
    output logic [63:0] rdata,
    input  logic        bist_mode,
    input  logic        bist_quiet,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [5:0]  bist_addr,
    input  logic        bist_data,
    output logic        bist_error
);

    logic [63:0] dout;
    logic        read_q;
    logic        bist_read;
    logic        bist_read_q;
    logic        bist_expect_q;
    logic        bist_compare_q;
    logic        bist_compare_expect_q;

    // macro
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (cs & ~bist_quiet),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (wmask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_mode),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({64{bist_data}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // read capture, for BIST reads too
    assign bist_read = bist_mode & bist_men & bist_ren & ~bist_wen;

    always_ff @(posedge clk) begin
        read_q <= (cs & ~we & ~bist_quiet) | bist_read;
    end

    always_ff @(posedge clk) begin
        if (read_q) begin
            rdata <= dout;
        end
    end

    // BIST compare against the solid background
    // We compare the capture register rather than the macro output, because a 64-bit compare behind the read
    // access misses setup at the slow corner. The error therefore comes one cycle later.
    always_ff @(posedge clk) begin
        bist_read_q           <= bist_read;
        bist_expect_q         <= bist_data;
        bist_compare_q        <= bist_read_q;
        bist_compare_expect_q <= bist_expect_q;
        bist_error            <= bist_compare_q & (rdata != {64{bist_compare_expect_q}});
    end

endmodule
