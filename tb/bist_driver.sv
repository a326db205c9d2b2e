// SRAM BIST pins
`timescale 1ns/1ps
module bist_driver (
    input  logic            clk,
    input  longint unsigned cycle,
    input  logic            window,
    output logic            bist_en,
    input  logic            bist_done,
    input  logic [7:0]      bist_fail
);

    // How long bist_done may take to fall once bist_en is low.
    localparam int DONE_FALL_EDGES = 8;

    logic            enable_q    = 1'b0;
    bit              ran_since_reset = 0;
    longint unsigned done_edge   = 0;
    longint unsigned stop_edge   = 0;

    assign bist_en = enable_q;

    // The test calls these between clock edges.
    task automatic start();
        enable_q = 1'b1;
        ran_since_reset = 1;
    endtask

    task automatic wait_done(input longint unsigned limit, output bit finished);
        longint unsigned deadline;
        deadline = cycle + limit;
        finished = 0;
        while (cycle < deadline) begin
            @(negedge clk);
            if (bist_done === 1'b1) begin
                finished = 1;
                done_edge = cycle;
                return;
            end
        end
    endtask

    task automatic stop();
        enable_q = 1'b0;
        stop_edge = cycle;
    endtask

    always @(posedge clk) begin
        if (window) begin
            ran_since_reset = 0;
        end else begin
            // done only while enabled
            if (bist_done === 1'b1 && !enable_q && cycle > stop_edge + DONE_FALL_EDGES) begin
                fde_bench_pkg::note_failure();
                $error("bist_driver: bist_done high at edge %0d with bist_en low since edge %0d", cycle, stop_edge);
            end

            // fail bits clear after reset until a BIST runs
            if (!ran_since_reset && bist_fail !== 8'h00) begin
                fde_bench_pkg::note_failure();
                $error("bist_driver: bist_fail is %b at edge %0d with no BIST since reset", bist_fail, cycle);
            end
        end
    end

endmodule
