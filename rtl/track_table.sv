// The track table matches each refined face against the 16 tracks kept in the 64x64 SRAM and updates one of them.
// For every face it reads the first word of all 16 entries, keeps the lowest matching entry and the oldest one,
// and picks the match, else the lowest invalid entry, else the oldest. It then reads the chosen entry's stored
// landmarks, writes the entry's three words and sums how far the landmarks moved against the window centre. The
// face is then offered as a record, and the end token of the tile passes only once no face is left in the table.
module track_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clear,
    input  logic [7:0]  job_frame,
    input  logic [9:0]  job_x,
    input  logic [9:0]  job_y,
    input  logic [2:0]  job_level,
    input  logic        face_valid,
    output logic        face_ready,
    input  logic [3:0]  face_index,
    input  logic [6:0]  face_wx,
    input  logic [6:0]  face_wy,
    input  logic [59:0] face_lx,
    input  logic [59:0] face_ly,
    input  logic        end_valid,
    output logic        end_ready,
    input  logic [4:0]  end_faces,
    input  logic [7:0]  end_dropped,
    input  logic [13:0] end_survivors,
    input  logic [23:0] end_lm_evals,
    output logic        rec_valid,
    input  logic        rec_ready,
    output logic [3:0]  rec_track,
    output logic        rec_new,
    output logic [7:0]  rec_hits,
    output logic [8:0]  rec_motion,
    output logic [10:0] rec_cx,
    output logic [10:0] rec_cy,
    output logic [3:0]  rec_index,
    output logic [6:0]  rec_wx,
    output logic [6:0]  rec_wy,
    output logic [59:0] rec_lx,
    output logic [59:0] rec_ly,
    output logic        rec_end_valid,
    input  logic        rec_end_ready,
    output logic [4:0]  rec_end_faces,
    output logic [7:0]  rec_end_dropped,
    output logic [13:0] rec_end_survivors,
    output logic [23:0] rec_end_lm_evals,
    input  logic        bist_mode,
    input  logic        bist_quiet,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [5:0]  bist_addr,
    input  logic        bist_data,
    output logic        bist_error
);

    localparam int ENTRIES   = 16;
    localparam int LANDMARKS = 5;

    localparam logic [10:0] CENTRE_OFFSET = 11'd10;
    localparam logic [6:0]  WINDOW_CENTRE = 7'd10;
    localparam logic [11:0] MATCH_RANGE   = 12'd8;
    localparam logic [15:0] MOTION_MAX    = 16'd511;

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_SCAN,
        STATE_DRAIN,
        STATE_DECIDE,
        STATE_FETCH,
        STATE_WRITE,
        STATE_FINISH,
        STATE_OFFER
    } state_t;

    state_t      state;
    logic [3:0]  scan_entry;
    logic [1:0]  entry_word;
    logic [15:0] valid;

    logic        mem_cs;
    logic        mem_we;
    logic [5:0]  mem_addr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_rdata;

    logic        read_valid0;
    logic [3:0]  read_entry0;
    logic        read_valid1;
    logic [3:0]  read_entry1;
    logic        read_valid2;
    logic [3:0]  read_entry2;

    logic        fetch_valid0;
    logic        fetch_y0;
    logic        fetch_valid1;
    logic        fetch_y1;
    logic        fetch_valid2;
    logic        fetch_y2;
    logic        fetch_valid3;
    logic        fetch_y3;

    logic        found;
    logic [3:0]  match_entry;
    logic [7:0]  match_hits;
    logic [7:0]  oldest_age;
    logic [3:0]  oldest_entry;

    logic [2:0]  entry_level;
    logic [10:0] entry_cx;
    logic [10:0] entry_cy;
    logic [7:0]  entry_frame;
    logic [7:0]  entry_hits;
    logic [11:0] distance_x;
    logic [11:0] distance_y;
    logic [11:0] offset_x;
    logic [11:0] offset_y;
    logic [7:0]  entry_age;
    logic        entry_match;
    logic        take_match;
    logic        take_oldest;

    logic        any_invalid;
    logic [3:0]  free_entry;
    logic [3:0]  chosen_entry;
    logic [7:0]  chosen_hits;

    logic        face_start;
    logic        decide;
    logic        centre_clock;
    logic        decision_clock;
    logic        match_clock;
    logic        oldest_clock;
    logic [63:0] entry_word0;

    logic [6:0]  centre_x;
    logic [6:0]  centre_y;
    logic [59:0] relative_x;
    logic [59:0] relative_y;
    logic [59:0] relative_fetched;
    logic [11:0] distance [LANDMARKS];
    logic [14:0] distance_sum;
    logic [14:0] motion_x;
    logic [15:0] motion_total;
    logic        distance_clock;

    // Pass-through of the face held by the landmark unit
    assign rec_index = face_index;
    assign rec_wx    = face_wx;
    assign rec_wy    = face_wy;
    assign rec_lx    = face_lx;
    assign rec_ly    = face_ly;

    assign face_ready = rec_valid & rec_ready;

    // End token once no face is in the table
    assign rec_end_valid     = end_valid & (state == STATE_IDLE) & ~face_valid;
    assign end_ready         = rec_end_ready & (state == STATE_IDLE) & ~face_valid;
    assign rec_end_faces     = end_faces;
    assign rec_end_dropped   = end_dropped;
    assign rec_end_survivors = end_survivors;
    assign rec_end_lm_evals  = end_lm_evals;

    assign face_start = (state == STATE_IDLE) & face_valid;
    assign decide     = (state == STATE_DECIDE);

    // Face centre
    clock_gate u_centre_gate (
        .clk         (clk),
        .enable      (face_start),
        .test_enable (scan_en),
        .gated_clk   (centre_clock)
    );

    always_ff @(posedge centre_clock) begin
        rec_cx <= 11'(job_x) + 11'(face_wx) + CENTRE_OFFSET;
        rec_cy <= 11'(job_y) + 11'(face_wy) + CENTRE_OFFSET;
    end

    // Landmarks from the window centre, signed Q7.4, which always fit in 12 bits
    assign centre_x = face_wx + WINDOW_CENTRE;
    assign centre_y = face_wy + WINDOW_CENTRE;

    always_ff @(posedge centre_clock) begin
        for (int k = 0; k < LANDMARKS; k++) begin
            relative_x[12 * k +: 12] <= face_lx[12 * k +: 12] - {1'b0, centre_x, 4'd0};
            relative_y[12 * k +: 12] <= face_ly[12 * k +: 12] - {1'b0, centre_y, 4'd0};
        end
    end

    // Sequencer
    // The stored landmarks are fetched before the entry is written, because the write replaces them.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state      <= STATE_IDLE;
            scan_entry <= 4'd0;
            entry_word <= 2'd0;
            rec_valid  <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    scan_entry <= 4'd0;
                    if (face_valid) begin
                        state <= STATE_SCAN;
                    end
                end
                STATE_SCAN: begin
                    scan_entry <= scan_entry + 4'd1;
                    if (scan_entry == 4'(ENTRIES - 1)) begin
                        state <= STATE_DRAIN;
                    end
                end
                STATE_DRAIN: begin
                    if (read_valid2 && read_entry2 == 4'(ENTRIES - 1)) begin
                        state <= STATE_DECIDE;
                    end
                end
                STATE_DECIDE: begin
                    entry_word <= 2'd1;
                    state      <= STATE_FETCH;
                end
                STATE_FETCH: begin
                    if (entry_word == 2'd2) begin
                        entry_word <= 2'd0;
                        state      <= STATE_WRITE;
                    end else begin
                        entry_word <= entry_word + 2'd1;
                    end
                end
                STATE_WRITE: begin
                    entry_word <= entry_word + 2'd1;
                    if (entry_word == 2'd2) begin
                        state <= STATE_FINISH;
                    end
                end
                STATE_FINISH: begin
                    state     <= STATE_OFFER;
                    rec_valid <= 1'b1;
                end
                default: begin
                    if (rec_ready) begin
                        state     <= STATE_IDLE;
                        rec_valid <= 1'b0;
                    end
                end
            endcase
        end
    end

    // SRAM requests
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mem_cs       <= 1'b0;
            mem_we       <= 1'b0;
            read_valid0  <= 1'b0;
            read_valid1  <= 1'b0;
            read_valid2  <= 1'b0;
            fetch_valid0 <= 1'b0;
            fetch_valid1 <= 1'b0;
            fetch_valid2 <= 1'b0;
            fetch_valid3 <= 1'b0;
        end else begin
            mem_cs       <= (state == STATE_SCAN) | (state == STATE_FETCH) | (state == STATE_WRITE);
            mem_we       <= (state == STATE_WRITE);
            read_valid0  <= (state == STATE_SCAN);
            read_valid1  <= read_valid0;
            read_valid2  <= read_valid1;
            fetch_valid0 <= (state == STATE_FETCH);
            fetch_valid1 <= fetch_valid0;
            fetch_valid2 <= fetch_valid1;
            fetch_valid3 <= fetch_valid2;
        end
    end

    always_ff @(posedge clk) begin
        if (state == STATE_FETCH || state == STATE_WRITE) begin
            mem_addr <= {rec_track, entry_word};
        end else begin
            mem_addr <= {scan_entry, 2'd0};
        end
        read_entry0 <= scan_entry;
        read_entry1 <= read_entry0;
        read_entry2 <= read_entry1;
        fetch_y0    <= (entry_word == 2'd2);
        fetch_y1    <= fetch_y0;
        fetch_y2    <= fetch_y1;
        fetch_y3    <= fetch_y2;
    end

    // Entry words: status, landmark x, landmark y
    assign entry_word0 = {23'd0, rec_hits, job_frame, rec_cy, rec_cx, job_level};

    always_comb begin
        case (mem_addr[1:0])
            2'd0:    mem_wdata = entry_word0;
            2'd1:    mem_wdata = {4'd0, relative_x};
            default: mem_wdata = {4'd0, relative_y};
        endcase
    end

    sram_64x64 u_macro (
        .clk        (clk),
        .cs         (mem_cs),
        .we         (mem_we),
        .addr       (mem_addr),
        .wdata      (mem_wdata),
        .wmask      ({64{1'b1}}),
        .rdata      (mem_rdata),
        .bist_mode  (bist_mode),
        .bist_quiet (bist_quiet),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_error (bist_error)
    );

    // Entry compare
    assign entry_level = mem_rdata[2:0];
    assign entry_cx    = mem_rdata[13:3];
    assign entry_cy    = mem_rdata[24:14];
    assign entry_frame = mem_rdata[32:25];
    assign entry_hits  = mem_rdata[40:33];

    assign distance_x = {1'b0, rec_cx} - {1'b0, entry_cx};
    assign distance_y = {1'b0, rec_cy} - {1'b0, entry_cy};
    assign entry_age  = job_frame - entry_frame;

    // A distance of -8 to 8 maps to 0 to 16 once 8 is added modulo 4096
    assign offset_x = distance_x + MATCH_RANGE;
    assign offset_y = distance_y + MATCH_RANGE;

    assign entry_match = valid[read_entry2]
                       & (entry_level == job_level)
                       & (offset_x <= {MATCH_RANGE[10:0], 1'b0})
                       & (offset_y <= {MATCH_RANGE[10:0], 1'b0});

    assign take_match  = read_valid2 & entry_match & ~found;
    assign take_oldest = read_valid2 & ((read_entry2 == 4'd0) | (entry_age > oldest_age));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            found <= 1'b0;
        end else if (face_start) begin
            found <= 1'b0;
        end else if (take_match) begin
            found <= 1'b1;
        end
    end

    clock_gate u_match_gate (
        .clk         (clk),
        .enable      (take_match),
        .test_enable (scan_en),
        .gated_clk   (match_clock)
    );

    always_ff @(posedge match_clock) begin
        match_entry <= read_entry2;
        match_hits  <= entry_hits;
    end

    clock_gate u_oldest_gate (
        .clk         (clk),
        .enable      (take_oldest),
        .test_enable (scan_en),
        .gated_clk   (oldest_clock)
    );

    always_ff @(posedge oldest_clock) begin
        oldest_entry <= read_entry2;
        oldest_age   <= entry_age;
    end

    // Entry choice
    assign any_invalid = (valid != 16'hffff);

    always_comb begin
        free_entry = 4'd0;
        for (int e = ENTRIES - 1; e >= 0; e--) begin
            if (!valid[e]) begin
                free_entry = 4'(e);
            end
        end
    end

    always_comb begin
        if (found) begin
            chosen_entry = match_entry;
        end else if (any_invalid) begin
            chosen_entry = free_entry;
        end else begin
            chosen_entry = oldest_entry;
        end
    end

    assign chosen_hits = found ? (match_hits + 8'(match_hits != 8'hff)) : 8'd1;

    clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (decide),
        .test_enable (scan_en),
        .gated_clk   (decision_clock)
    );

    always_ff @(posedge decision_clock) begin
        rec_track <= chosen_entry;
        rec_new   <= ~found;
        rec_hits  <= chosen_hits;
    end

    // Landmark motion, x in one cycle and y in the next
    assign relative_fetched = fetch_y2 ? relative_y : relative_x;

    clock_gate u_distance_gate (
        .clk         (clk),
        .enable      (fetch_valid2),
        .test_enable (scan_en),
        .gated_clk   (distance_clock)
    );

    for (genvar k = 0; k < LANDMARKS; k++) begin : gen_distance
        logic [11:0] stored;
        logic [11:0] current;
        logic [12:0] difference;

        assign stored     = mem_rdata[12 * k +: 12];
        assign current    = relative_fetched[12 * k +: 12];
        assign difference = {current[11], current} - {stored[11], stored};

        always_ff @(posedge distance_clock) begin
            distance[k] <= difference[12] ? 12'(-difference) : difference[11:0];
        end
    end

    always_comb begin
        distance_sum = 15'd0;
        for (int k = 0; k < LANDMARKS; k++) begin
            distance_sum = distance_sum + 15'(distance[k]);
        end
    end

    assign motion_total = {1'b0, motion_x} + {1'b0, distance_sum};

    always_ff @(posedge clk) begin
        if (fetch_valid3 && !fetch_y3) begin
            motion_x <= distance_sum;
        end
        if (fetch_valid3 && fetch_y3) begin
            if (!found) begin
                rec_motion <= 9'd0;
            end else if (motion_total > MOTION_MAX) begin
                rec_motion <= MOTION_MAX[8:0];
            end else begin
                rec_motion <= motion_total[8:0];
            end
        end
    end

    // Valid bits
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            valid <= 16'd0;
        end else if (decide) begin
            valid[chosen_entry] <= 1'b1;
        end
    end

endmodule
