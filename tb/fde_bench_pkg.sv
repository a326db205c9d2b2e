// Testbench constants and functions
`timescale 1ns/1ps
package fde_bench_pkg;

    // down-link beat types
    localparam logic [1:0] BEAT_HEAD   = 2'b00;
    localparam logic [1:0] BEAT_BODY   = 2'b01;
    localparam logic [1:0] BEAT_TAIL   = 2'b10;
    localparam logic [1:0] BEAT_SINGLE = 2'b11;

    // header commands
    localparam logic [2:0] COMMAND_TILE_WRITE = 3'd0;
    localparam logic [2:0] COMMAND_START      = 3'd2;

    // record kinds
    localparam logic [2:0] RECORD_FACE      = 3'd1;
    localparam logic [2:0] RECORD_TILE_DONE = 3'd2;
    localparam logic [2:0] RECORD_ERROR     = 3'd3;

    localparam int LINK_CREDITS = 8;

    // stimulus operations
    localparam logic [7:0] OP_END       = 8'h00;
    localparam logic [7:0] OP_SEND      = 8'h01;
    localparam logic [7:0] OP_WAIT_DONE = 8'h02;
    localparam logic [7:0] OP_WAIT_IDLE = 8'h03;

    // every check of the bench adds to this count
    int unsigned failures = 0;

    function automatic void note_failure();
        failures++;
    endfunction

    // Monitors bound into the RTL's units, which a netlist does not have
    int unsigned     bank_monitors     = 0;
    longint unsigned bank_enables      = 0;
    int unsigned     landmark_monitors = 0;
    int unsigned     track_monitors    = 0;
    longint unsigned track_enables     = 0;
    longint unsigned track_writes      = 0;

    // Each face reads word 0 of all 16 entries and words 1 and 2 of its own entry, then writes the three.
    localparam int TRACK_READS_PER_FACE  = 18;
    localparam int TRACK_WRITES_PER_FACE = 3;

    // refinement times that the landmark unit's monitor measured, read at the tile-done record
    typedef struct {
        int unsigned     face;
        longint unsigned cycles;
        bit              waited;
    } refinement_t;

    refinement_t refinements [$];

    // A face without a split pixel pair takes exactly this long from PHASE_INIT to PHASE_OUTPUT.
    function automatic longint unsigned refinement_cycles(input int unsigned rounds);
        if (rounds == 0)
            return 2;
        return 31 * rounds + 7;
    endfunction

    // xorshift32, so that both simulators draw the same sequence from one seed. The state is passed by ref,
    // because one simulator lost the update of an inout argument whose actual was a module variable.
    function automatic int unsigned next_random(ref int unsigned state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic int unsigned random_below(ref int unsigned state, input int unsigned bound);
        int unsigned value;
        value = next_random(state);
        if (bound == 0)
            return 0;
        return value % bound;
    endfunction

    function automatic int unsigned stream_seed(input int unsigned seed, input int unsigned stream);
        int unsigned state;
        state = (seed * 32'h9e3779b1) ^ (stream * 32'h85ebca6b) ^ 32'h2545f491;
        if (state == 0)
            state = 32'h1234567;
        repeat (4)
            void'(next_random(state));
        return state;
    endfunction

    function automatic bit text_contains(input string text, input string part);
        if (part.len() == 0)
            return 0;
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1;
        return 0;
    endfunction

    function automatic logic [1:0] beat_destination(input logic [63:0] data);
        return data[63:62];
    endfunction

    function automatic logic [2:0] beat_command(input logic [63:0] data);
        return data[61:59];
    endfunction

    function automatic bit is_header(input logic [1:0] beat_type);
        return beat_type == BEAT_HEAD || beat_type == BEAT_SINGLE;
    endfunction

endpackage
