// Tile bank enables against the arbiter's grants and the tile writes
`timescale 1ns/1ps
module tile_bank_monitor (
    input  logic            clk,
    input  logic [3:0]      grant,
    input  logic [3:0][8:0] grant_addr,
    input  logic            load_write,
    input  logic [10:0]     load_addr,
    input  logic            bist_mode,
    input  logic            bist_quiet,
    input  logic [3:0]      macro_enable,
    input  logic [3:0]      macro_write,
    input  logic [3:0][8:0] macro_addr
);

    // The DUT's first reset acts within this many edges, because the bench holds rst_n low from the start.
    localparam longint unsigned SETTLE_EDGES = 16;

    longint unsigned cycle = 0;

    initial
        fde_bench_pkg::bank_monitors++;

    task automatic miss(input int bank, input string rule);
        fde_bench_pkg::note_failure();
        $error("tile_bank_monitor: bank %0d at edge %0d: %s (grant %b word %0d, tile write %b word %0d, A_MEN %b A_WEN %b A_ADDR %0d)",
               bank, cycle, rule, grant[bank], grant_addr[bank], load_write, load_addr,
               macro_enable[bank], macro_write[bank], macro_addr[bank]);
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        for (int k = 0; k < 4 && cycle >= SETTLE_EDGES; k++) begin
            bit granted;
            bit written;
            granted = grant[k] === 1'b1;
            written = load_write === 1'b1 && load_addr[5:4] == 2'(k);

            if (macro_enable[k] === 1'b1) begin
                fde_bench_pkg::bank_enables++;
                if (!granted && !written)
                    miss(k, "enabled with no grant and no tile write");
                else if (written && (macro_write[k] !== 1'b1 || macro_addr[k] !== {load_addr[10:6], load_addr[3:0]}))
                    miss(k, "a tile write reaches another word or is not a write");
                else if (!written && (macro_write[k] !== 1'b0 || macro_addr[k] !== grant_addr[k]))
                    miss(k, "a grant reads another word or writes");
            end else if ((granted || written) && bist_mode === 1'b0 && bist_quiet === 1'b0) begin
                miss(k, "a grant or tile write leaves the bank disabled");
            end
        end
    end

endmodule

// The banks' own pins and the tile store's inputs, so that the check sits outside the bank select.
bind tile_store tile_bank_monitor u_bank_monitor (
    .clk          (clk),
    .grant        (bank_read),
    .grant_addr   (bank_addr),
    .load_write   (load_write),
    .load_addr    (load_addr),
    .bist_mode    (bist_mode),
    .bist_quiet   (bist_quiet),
    .macro_enable ({u_bank3.u_macro.A_MEN, u_bank2.u_macro.A_MEN, u_bank1.u_macro.A_MEN, u_bank0.u_macro.A_MEN}),
    .macro_write  ({u_bank3.u_macro.A_WEN, u_bank2.u_macro.A_WEN, u_bank1.u_macro.A_WEN, u_bank0.u_macro.A_WEN}),
    .macro_addr   ({u_bank3.u_macro.A_ADDR, u_bank2.u_macro.A_ADDR, u_bank1.u_macro.A_ADDR, u_bank0.u_macro.A_ADDR})
);
