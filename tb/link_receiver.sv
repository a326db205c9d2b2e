// Credit-based link receiver with an eight-entry buffer
`timescale 1ns/1ps
module link_receiver #(
    parameter int    WIDTH  = 66,
    parameter int    STREAM = 2,
    parameter string NAME   = "receiver"
) (
    input  logic             clk,
    input  longint unsigned  cycle,
    input  logic             account_window,
    input  logic             account_release,
    input  logic             own_window,
    input  logic             valid,
    input  logic [WIDTH-1:0] data,
    output logic             credit
);

    // settings from the test
    int unsigned credit_percent = 100;
    int unsigned stall_period   = 0;
    int unsigned stall_length   = 0;
    bit          stale_credits  = 0;

    // Credits given since the sender left reset, less the beats received since then.
    int available = 0;
    int owed      = 0;
    int unsigned since_reset   = 0;
    int unsigned window_edges  = 0;
    int unsigned random_state  = 1;
    int unsigned credit_draw   = 0;
    logic        credit_q      = 1'b0;

    assign credit = credit_q;

    task automatic reseed(input int unsigned run_seed);
        random_state = fde_bench_pkg::stream_seed(run_seed, STREAM);
    endtask

    function automatic bit stalled();
        if (stall_period == 0)
            return 0;
        return (cycle % stall_period) < stall_length;
    endfunction

    always @(posedge clk) begin
        // beats against credits
        if (!account_window) begin
            if (valid === 1'b1) begin
                if ($isunknown(data)) begin
                    fde_bench_pkg::note_failure();
                    $error("%s: unknown data with valid at edge %0d", NAME, cycle);
                end
                if (available <= 0) begin
                    fde_bench_pkg::note_failure();
                    $error("%s: beat received without credit at edge %0d", NAME, cycle);
                end
                available = available - 1;
            end else if (valid !== 1'b0) begin
                fde_bench_pkg::note_failure();
                $error("%s: valid is unknown at edge %0d", NAME, cycle);
            end
        end
        if (credit_q)
            available = available + 1;
        if (account_window)
            available = 0;

        // freed entries
        if (!own_window && valid === 1'b1)
            owed = owed + 1;

        // credit return
        if (own_window) begin
            // The output register keeps returning credits for two edges before reset reaches it.
            if (window_edges < 2 && owed > 0) begin
                credit_q <= 1'b1;
                owed = owed - 1;
            end else if (window_edges >= 2 && stale_credits && account_window && !account_release) begin
                // stray pulses that a copy in reset must ignore
                credit_q <= fde_bench_pkg::random_below(random_state, 2) == 0;
            end else begin
                credit_q <= 1'b0;
            end
            if (window_edges >= 2)
                owed = 0;
            window_edges++;
            since_reset = 0;
        end else begin
            window_edges = 0;
            since_reset++;
            credit_draw = fde_bench_pkg::random_below(random_state, 100);
            if (since_reset >= 3 && since_reset <= 10) begin
                credit_q <= 1'b1;
            end else if (owed > 0 && !stalled() && credit_draw < credit_percent) begin
                credit_q <= 1'b1;
                owed = owed - 1;
            end else begin
                credit_q <= 1'b0;
            end
        end
    end

endmodule
