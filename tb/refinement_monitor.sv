// Refinement time of every face, from the landmark unit's phase
`timescale 1ns/1ps
module refinement_monitor (
    input  logic       clk,
    input  logic       face_start,
    input  logic       face_end,
    input  logic [3:0] face_cursor,
    input  logic       pixel_wait
);

    longint unsigned cycle = 0;
    longint unsigned start_edge = 0;
    int unsigned     face = 0;
    bit              running = 0;
    bit              waited = 0;
    bit              started = 0;

    initial
        fde_bench_pkg::landmark_monitors++;

    // A new start drops a face that a reset cut short.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (face_start === 1'b1 && started) begin
            fde_bench_pkg::note_failure();
            $error("refinement_monitor: PHASE_INIT of face %0d lasts past edge %0d", face, cycle);
        end else if (face_start === 1'b1) begin
            running    = 1;
            waited     = 0;
            start_edge = cycle;
            face       = face_cursor;
        end else if (running && face_end === 1'b1) begin
            fde_bench_pkg::refinements.push_back('{face: face, cycles: cycle - start_edge, waited: waited});
            running = 0;
        end
        if (running && pixel_wait === 1'b1)
            waited = 1;
        started = face_start === 1'b1;
    end

endmodule

// A pixel request without its grant marks a split pair, for which the time is not exact.
bind landmark_unit refinement_monitor u_refinement_monitor (
    .clk         (clk),
    .face_start  (phase == PHASE_INIT),
    .face_end    (phase == PHASE_OUTPUT),
    .face_cursor (face_cursor),
    .pixel_wait  (px_req && !px_gnt)
);
