// Link and reset pins around every reset
`timescale 1ns/1ps
module reset_monitor (
    input  logic            clk,
    input  longint unsigned cycle,
    input  logic            window,
    input  logic            expected_reset_out_n,
    input  logic            rst_n_out,
    input  logic            dl_in_credit,
    input  logic            ul_in_credit,
    input  logic            dl_out_valid,
    input  logic            ul_out_valid,
    input  logic            bist_done,
    input  logic [7:0]      bist_fail
);

    // the first reset holds rst_n low for longer than this
    localparam longint unsigned SETTLE_EDGES = 8;

    int unsigned     window_edges = 0;
    int unsigned     since_release = 0;
    bit              released = 0;

    task automatic require(input logic value, input logic wanted, input string pin, input string rule);
        if (value !== wanted) begin
            fde_bench_pkg::note_failure();
            $error("reset_monitor: %s is %b at edge %0d, expected %b (%s)", pin, value, cycle, wanted, rule);
        end
    endtask

    always @(posedge clk) begin
        if (cycle >= SETTLE_EDGES) begin
            require(rst_n_out, expected_reset_out_n, "rst_n_out", "two cycles behind the internal reset");
        end

        if (window) begin
            // quiet from L+2 while in reset
            if (cycle >= SETTLE_EDGES && window_edges >= 3) begin
                require(dl_in_credit, 1'b0, "dl_in_credit", "no credit in reset");
                require(ul_in_credit, 1'b0, "ul_in_credit", "no credit in reset");
                require(dl_out_valid, 1'b0, "dl_out_valid", "valid low in reset");
                require(ul_out_valid, 1'b0, "ul_out_valid", "valid low in reset");
            end
            window_edges++;
            since_release = 0;
            released = 1;
        end else begin
            window_edges = 0;
            since_release++;
            // The up-link credits wait for the copy below, which leaves reset 11 cycles later.
            if (released && since_release <= 3)
                require(dl_in_credit, 1'b0, "dl_in_credit", "first credit after edge R+3");
            if (released && since_release >= 4 && since_release <= 11)
                require(dl_in_credit, 1'b1, "dl_in_credit", "initial credits after edges R+3 to R+10");
            if (released && since_release <= 14)
                require(ul_in_credit, 1'b0, "ul_in_credit", "first credit after edge R+14");
            if (released && since_release >= 15 && since_release <= 22)
                require(ul_in_credit, 1'b1, "ul_in_credit", "initial credits after edges R+14 to R+21");
            if (released && since_release == 1) begin
                require(dl_out_valid, 1'b0, "dl_out_valid", "no beat before the first credit");
                require(ul_out_valid, 1'b0, "ul_out_valid", "no beat before the first credit");
            end

            // control outputs are known outside reset
            if (released && $isunknown({dl_in_credit, ul_in_credit, dl_out_valid, ul_out_valid, bist_done, bist_fail})) begin
                fde_bench_pkg::note_failure();
                $error("reset_monitor: unknown control output at edge %0d (credits %b %b, valid %b %b, bist %b %b)",
                       cycle, dl_in_credit, ul_in_credit, dl_out_valid, ul_out_valid, bist_done, bist_fail);
            end
        end
    end

endmodule
