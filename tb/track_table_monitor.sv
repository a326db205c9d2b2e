// Enables and writes of the track table macro, summed per tile
`timescale 1ns/1ps
module track_table_monitor (
    input  logic clk,
    input  logic macro_enable,
    input  logic macro_write
);

    initial
        fde_bench_pkg::track_monitors++;

    always @(posedge clk) begin
        if (macro_enable === 1'b1) begin
            fde_bench_pkg::track_enables++;
            if (macro_write === 1'b1)
                fde_bench_pkg::track_writes++;
        end
    end

endmodule

bind track_table track_table_monitor u_track_monitor (
    .clk          (clk),
    .macro_enable (u_macro.u_macro.A_MEN),
    .macro_write  (u_macro.u_macro.A_WEN)
);
