// Leaf store: detector leaf scores for the node file and landmark increments
module leaf_store (
    input  logic        clk,

    // model writes
    input  logic        load_write,
    input  logic [8:0]  load_addr,
    input  logic [63:0] load_data,

    // reads, data two cycles later
    input  logic        seq_read,
    input  logic [8:0]  seq_addr,
    input  logic        landmark_owner,
    input  logic        landmark_read,
    input  logic [8:0]  landmark_addr,
    output logic [63:0] read_data,

    // BIST
    input  logic        bist_mode,
    input  logic        bist_quiet,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    output logic        bist_error
);

    logic       select;
    logic [8:0] addr;

    always_comb begin
        if (load_write) begin
            select = 1'b1;
            addr = load_addr;
        end else if (landmark_owner) begin
            select = landmark_read;
            addr = landmark_addr;
        end else begin
            select = seq_read;
            addr = seq_addr;
        end
    end

    sram_512x64 u_macro (
        .clk        (clk),
        .cs         (select),
        .we         (load_write),
        .addr       (addr),
        .wdata      (load_data),
        .wmask      ({64{1'b1}}),
        .rdata      (read_data),
        .bist_mode  (bist_mode),
        .bist_quiet (bist_quiet),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_error (bist_error)
    );

endmodule
