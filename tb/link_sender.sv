// Credit-based link sender
`timescale 1ns/1ps
module link_sender #(
    parameter int    WIDTH  = 66,
    parameter int    STREAM = 1,
    parameter string NAME   = "sender"
) (
    input  logic             clk,
    input  longint unsigned  cycle,
    input  logic             window,
    input  logic             release_edge,
    input  logic             credit,
    output logic             valid,
    output logic [WIDTH-1:0] data
);

    typedef struct {
        logic [WIDTH-1:0] data;
        bit               mark;
    } item_t;

    item_t queue [$];

    // settings from the test
    int unsigned gap_percent = 0;

    // results for the test
    longint unsigned mark_edges [$];
    longint unsigned reset_end_edge   = 0;
    longint unsigned first_drive_edge = 0;
    bit              driven_since_reset = 0;

    int          count        = 0;
    logic        valid_q      = 1'b0;
    logic [WIDTH-1:0] data_q  = '0;
    bit          was_window   = 1'b0;
    int unsigned random_state = 1;
    int unsigned gap_draw     = 0;

    assign valid = valid_q;
    assign data  = data_q;

    task automatic push(input logic [WIDTH-1:0] item_data, input bit item_mark = 0);
        item_t item;
        item.data = item_data;
        item.mark = item_mark;
        queue.push_back(item);
    endtask

    function automatic int pending();
        return queue.size();
    endfunction

    // idle cycles carry noise, so that data without valid is never taken
    function automatic logic [WIDTH-1:0] idle_data();
        logic [WIDTH-1:0] noise = '0;
        for (int i = 0; i < WIDTH; i += 32)
            noise = (noise << 32) | WIDTH'(fde_bench_pkg::next_random(random_state));
        return noise;
    endfunction

    task automatic reseed(input int unsigned run_seed);
        random_state = fde_bench_pkg::stream_seed(run_seed, STREAM);
    endtask

    always @(posedge clk) begin
        if (window) begin
            // A chip-side sender resets with the copy, so the beats it still held are lost.
            if (!was_window)
                queue.delete();
            count   = 0;
            valid_q <= 1'b0;
            driven_since_reset = 0;
            if (release_edge)
                reset_end_edge = cycle;
        end else begin
            // credit counter
            if (credit === 1'b1)
                count = count + 1;
            else if (credit !== 1'b0) begin
                fde_bench_pkg::note_failure();
                $error("%s: credit input is unknown at edge %0d", NAME, cycle);
            end
            if (valid_q)
                count = count - 1;
            if (count > fde_bench_pkg::LINK_CREDITS) begin
                fde_bench_pkg::note_failure();
                $error("%s: receiver returned %0d credits, more than its %0d entries, at edge %0d",
                       NAME, count, fde_bench_pkg::LINK_CREDITS, cycle);
                count = fde_bench_pkg::LINK_CREDITS;
            end

            // send, with no gap before the first beat after reset
            gap_draw = fde_bench_pkg::random_below(random_state, 100);
            if (count > 0 && queue.size() > 0 && (!driven_since_reset || gap_draw >= gap_percent)) begin
                item_t item;
                item = queue.pop_front();
                valid_q <= 1'b1;
                data_q  <= item.data;
                if (item.mark)
                    mark_edges.push_back(cycle + 1);
                if (!driven_since_reset)
                    first_drive_edge = cycle;
                driven_since_reset = 1;
            end else begin
                valid_q <= 1'b0;
                data_q  <= idle_data();
            end
        end
        was_window = window;
    end

endmodule
