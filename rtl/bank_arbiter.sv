// Tile bank arbiter. Each cycle every bank serves one word, taken from the
// highest request to that bank: replay entries in age order first (pixel a
// before pixel b of one entry), then the new pairs of the lanes in a lane
// order that rotates every cycle. Every request to the chosen word is granted
// in the same cycle. Entry ages live in a matrix over all entries of all
// lanes, so the oldest waiting evaluation wins every bank it asks for. The
// landmark pair is served only in cycles without lane requests.
module bank_arbiter #(
    parameter int LANES = 4
) (
    input  logic                        clk,
    input  logic                        rst_n,

    // new pairs
    input  logic [LANES-1:0]            new_valid,
    input  logic [LANES-1:0][10:0]      new_a_word,
    input  logic [LANES-1:0][10:0]      new_b_word,
    output logic [LANES-1:0]            new_a_grant,
    output logic [LANES-1:0]            new_b_grant,

    // replay entries, pixel a then b of entry 0 then entry 1
    input  logic [LANES-1:0][3:0]       replay_valid,
    input  logic [LANES-1:0][3:0][10:0] replay_word,
    output logic [LANES-1:0][3:0]       replay_grant,
    input  logic [LANES-1:0][1:0]       entry_new,

    // landmark pair
    input  logic                        px_req,
    input  logic [6:0]                  px_ax,
    input  logic [6:0]                  px_ay,
    input  logic [6:0]                  px_bx,
    input  logic [6:0]                  px_by,
    output logic                        px_gnt,
    output logic                        landmark_a_grant,

    // banks
    output logic [3:0]                  bank_read,
    output logic [3:0][8:0]             bank_addr
);

    localparam int ENTRIES = 2 * LANES;
    localparam int REPLAYS = 4 * LANES;
    localparam int NEWS = 2 * LANES;

    logic [ENTRIES-1:0][ENTRIES-1:0] older_q;
    logic [ENTRIES-1:0][ENTRIES-1:0] older;
    logic [ENTRIES-1:0]              entry_fresh;
    logic [REPLAYS-1:0][REPLAYS-1:0] replay_beats;
    logic [NEWS-1:0][NEWS-1:0]       new_beats;
    logic [$clog2(LANES)-1:0]        lane_pointer;
    logic                            landmark_a_done;

    logic [REPLAYS-1:0]              replay_request;
    logic [REPLAYS-1:0][10:0]        replay_list;
    logic [NEWS-1:0][10:0]           new_list;
    logic [NEWS-1:0]                 new_request;
    logic [LANES-1:0]                lane_after_pointer;
    logic [10:0]                     landmark_a_word;
    logic [10:0]                     landmark_b_word;
    logic                            lanes_quiet;
    logic                            landmark_pair_fits;

    logic [3:0][REPLAYS-1:0]         replay_hit;
    logic [3:0][REPLAYS-1:0]         replay_win;
    logic [3:0][NEWS-1:0]            new_hit;
    logic [3:0][NEWS-1:0]            new_win;
    logic [3:0]                      replay_any;
    logic [3:0]                      new_any;
    logic [3:0][8:0]                 chosen;

    // entry ages
    // An entry in its first cycle is younger than every entry already
    // waiting. Entries that start together are ordered by index.
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            entry_fresh[e] = entry_new[e / 2][e % 2];
        end
        for (int e = 0; e < ENTRIES; e++) begin
            for (int f = 0; f < ENTRIES; f++) begin
                if (entry_fresh[f]) begin
                    older[e][f] = !entry_fresh[e] || (e < f);
                end else begin
                    older[e][f] = !entry_fresh[e] && older_q[e][f];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            older_q <= '0;
        end else begin
            older_q <= older;
        end
    end

    // replay order: older entry first, then pixel a before pixel b
    always_comb begin
        for (int i = 0; i < REPLAYS; i++) begin
            for (int j = 0; j < REPLAYS; j++) begin
                if (i / 2 == j / 2) begin
                    replay_beats[i][j] = i < j;
                end else begin
                    replay_beats[i][j] = older[i / 2][j / 2];
                end
            end
        end
    end

    // new pair order: lanes from the pointer on, then the lanes before it,
    // pixel a before pixel b within a lane
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            lane_after_pointer[l] = l >= int'(lane_pointer);
        end
        for (int i = 0; i < NEWS; i++) begin
            for (int j = 0; j < NEWS; j++) begin
                if (i / 2 == j / 2) begin
                    new_beats[i][j] = i < j;
                end else if (lane_after_pointer[i / 2] != lane_after_pointer[j / 2]) begin
                    new_beats[i][j] = lane_after_pointer[i / 2];
                end else begin
                    new_beats[i][j] = i < j;
                end
            end
        end
    end

    // request lists
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            new_list[2 * l] = new_a_word[l];
            new_list[2 * l + 1] = new_b_word[l];
            new_request[2 * l] = new_valid[l];
            new_request[2 * l + 1] = new_valid[l];
            for (int r = 0; r < 4; r++) begin
                replay_list[4 * l + r] = replay_word[l][r];
                replay_request[4 * l + r] = replay_valid[l][r];
            end
        end
        landmark_a_word = {px_ay[6:2], px_ax[6:3], px_ay[1:0]};
        landmark_b_word = {px_by[6:2], px_bx[6:3], px_by[1:0]};
    end

    // word chosen per bank
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            for (int i = 0; i < REPLAYS; i++) begin
                replay_hit[k][i] = replay_request[i] && (replay_list[i][1:0] == 2'(k));
            end
            for (int i = 0; i < NEWS; i++) begin
                new_hit[k][i] = new_request[i] && (new_list[i][1:0] == 2'(k));
            end
            replay_any[k] = replay_hit[k] != '0;
            new_any[k] = new_hit[k] != '0;

            // oldest replay
            for (int i = 0; i < REPLAYS; i++) begin
                replay_win[k][i] = replay_hit[k][i];
                for (int j = 0; j < REPLAYS; j++) begin
                    if (j != i && replay_hit[k][j] && replay_beats[j][i]) begin
                        replay_win[k][i] = 1'b0;
                    end
                end
            end

            // first new request in lane order
            for (int i = 0; i < NEWS; i++) begin
                new_win[k][i] = new_hit[k][i] && !replay_any[k];
                for (int j = 0; j < NEWS; j++) begin
                    if (j != i && new_hit[k][j] && new_beats[j][i]) begin
                        new_win[k][i] = 1'b0;
                    end
                end
            end

            chosen[k] = '0;
            for (int i = 0; i < REPLAYS; i++) begin
                chosen[k] = chosen[k] | ({9{replay_win[k][i]}} & replay_list[i][10:2]);
            end
            for (int i = 0; i < NEWS; i++) begin
                chosen[k] = chosen[k] | ({9{new_win[k][i]}} & new_list[i][10:2]);
            end
        end
    end

    // landmark pair
    // A pair whose pixels need two words of one bank takes pixel a first and
    // completes with pixel b, so px_gnt always comes with the later pixel.
    always_comb begin
        lanes_quiet = (new_valid == '0) && (replay_valid == '0);
        landmark_pair_fits = (landmark_a_word[1:0] != landmark_b_word[1:0]) || (landmark_a_word == landmark_b_word);
        landmark_a_grant = px_req && lanes_quiet && !landmark_a_done;
        px_gnt = px_req && lanes_quiet && (landmark_a_done || landmark_pair_fits);
    end

    // banks
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            if (lanes_quiet) begin
                bank_read[k] = (landmark_a_grant && (landmark_a_word[1:0] == 2'(k)))
                               || (px_gnt && (landmark_b_word[1:0] == 2'(k)));
                bank_addr[k] = (landmark_a_grant && (landmark_a_word[1:0] == 2'(k))) ? landmark_a_word[10:2]
                                                                                      : landmark_b_word[10:2];
            end else begin
                bank_read[k] = replay_any[k] || new_any[k];
                bank_addr[k] = chosen[k];
            end
        end
    end

    // grants to every request for a chosen word
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            new_a_grant[l] = new_valid[l] && (new_a_word[l][10:2] == chosen[new_a_word[l][1:0]]);
            new_b_grant[l] = new_valid[l] && (new_b_word[l][10:2] == chosen[new_b_word[l][1:0]]);
            for (int r = 0; r < 4; r++) begin
                replay_grant[l][r] = replay_valid[l][r] && (replay_word[l][r][10:2] == chosen[replay_word[l][r][1:0]]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            landmark_a_done <= 1'b0;
        end else if (px_gnt) begin
            landmark_a_done <= 1'b0;
        end else if (landmark_a_grant) begin
            landmark_a_done <= 1'b1;
        end
    end

    // rotating lane order
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_pointer <= '0;
        end else if (int'(lane_pointer) == LANES - 1) begin
            lane_pointer <= '0;
        end else begin
            lane_pointer <= lane_pointer + 1'b1;
        end
    end

endmodule
