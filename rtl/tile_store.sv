// Tile banks, bank = row mod 4, each word eight pixels of one row
module tile_store (
    input  logic            clk,

    // tile writes
    input  logic            load_write,
    input  logic [10:0]     load_addr,
    input  logic [63:0]     load_data,

    // bank reads
    input  logic [3:0]      bank_read,
    input  logic [3:0][8:0] bank_addr,
    output logic [3:0][63:0] bank_data,

    // BIST
    input  logic            bist_mode,
    input  logic            bist_quiet,
    input  logic            bist_men,
    input  logic            bist_wen,
    input  logic            bist_ren,
    input  logic [8:0]      bist_addr,
    input  logic            bist_data,
    output logic [3:0]      bist_error
);

    logic [3:0]      write;
    logic [3:0]      select;
    logic [3:0][8:0] addr;

    // word row*16 + colword goes to bank row[1:0] at {row[6:2], colword}
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            write[k] = load_write && (load_addr[5:4] == 2'(k));
            select[k] = write[k] || bank_read[k];
            addr[k] = write[k] ? {load_addr[10:6], load_addr[3:0]} : bank_addr[k];
        end
    end

    sram_512x64 u_bank0 (
        .clk        (clk),
        .cs         (select[0]),
        .we         (write[0]),
        .addr       (addr[0]),
        .wdata      (load_data),
        .wmask      ({64{1'b1}}),
        .rdata      (bank_data[0]),
        .bist_mode  (bist_mode),
        .bist_quiet (bist_quiet),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_error (bist_error[0])
    );

    sram_512x64 u_bank1 (
        .clk        (clk),
        .cs         (select[1]),
        .we         (write[1]),
        .addr       (addr[1]),
        .wdata      (load_data),
        .wmask      ({64{1'b1}}),
        .rdata      (bank_data[1]),
        .bist_mode  (bist_mode),
        .bist_quiet (bist_quiet),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_error (bist_error[1])
    );

    sram_512x64 u_bank2 (
        .clk        (clk),
        .cs         (select[2]),
        .we         (write[2]),
        .addr       (addr[2]),
        .wdata      (load_data),
        .wmask      ({64{1'b1}}),
        .rdata      (bank_data[2]),
        .bist_mode  (bist_mode),
        .bist_quiet (bist_quiet),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_error (bist_error[2])
    );

    sram_512x64 u_bank3 (
        .clk        (clk),
        .cs         (select[3]),
        .we         (write[3]),
        .addr       (addr[3]),
        .wdata      (load_data),
        .wmask      ({64{1'b1}}),
        .rdata      (bank_data[3]),
        .bist_mode  (bist_mode),
        .bist_quiet (bist_quiet),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_error (bist_error[3])
    );

endmodule
