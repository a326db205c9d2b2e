// Node store: model trees, metadata and the survivor bitmap over two macros
module node_store (
    input  logic        clk,

    // model writes
    input  logic        load_write,
    input  logic [9:0]  load_addr,
    input  logic [63:0] load_data,

    // sequencer access, bitmap writes a bit at a time
    input  logic        seq_read,
    input  logic        seq_write,
    input  logic [9:0]  seq_addr,
    input  logic [5:0]  seq_bit,
    input  logic        seq_value,

    // landmark reads
    input  logic        landmark_owner,
    input  logic        landmark_read,
    input  logic [9:0]  landmark_addr,

    // read data two cycles after the request
    output logic [63:0] read_data,

    // BIST
    input  logic        bist_mode,
    input  logic        bist_quiet,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    output logic [1:0]  bist_error
);

    logic             access;
    logic             write;
    logic [9:0]       addr;
    logic [63:0]      wdata;
    logic [63:0]      wmask;
    logic [1:0]       select;
    logic             macro_memory;
    logic             macro_cross;
    logic [1:0][63:0] macro_data;

    // port
    always_comb begin
        if (load_write) begin
            access = 1'b1;
            write = 1'b1;
            addr = load_addr;
        end else if (landmark_owner) begin
            access = landmark_read;
            write = 1'b0;
            addr = landmark_addr;
        end else begin
            access = seq_read || seq_write;
            write = seq_write;
            addr = seq_addr;
        end
        wdata = load_write ? load_data : {64{seq_value}};
        wmask = load_write ? {64{1'b1}} : (64'd1 << seq_bit);
        select[0] = access && !addr[9];
        select[1] = access && addr[9];
    end

    // macro of the read two cycles back
    always_ff @(posedge clk) begin
        macro_memory <= addr[9];
        macro_cross <= macro_memory;
    end

    always_comb begin
        read_data = macro_cross ? macro_data[1] : macro_data[0];
    end

    sram_512x64 u_macro0 (
        .clk        (clk),
        .cs         (select[0]),
        .we         (write),
        .addr       (addr[8:0]),
        .wdata      (wdata),
        .wmask      (wmask),
        .rdata      (macro_data[0]),
        .bist_mode  (bist_mode),
        .bist_quiet (bist_quiet),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_error (bist_error[0])
    );

    sram_512x64 u_macro1 (
        .clk        (clk),
        .cs         (select[1]),
        .we         (write),
        .addr       (addr[8:0]),
        .wdata      (wdata),
        .wmask      (wmask),
        .rdata      (macro_data[1]),
        .bist_mode  (bist_mode),
        .bist_quiet (bist_quiet),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_error (bist_error[1])
    );

endmodule
