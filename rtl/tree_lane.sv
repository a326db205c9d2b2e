// Tree lane. Eight window slots share a pipeline that issues one node
// evaluation a cycle: slot pick, node file read and pixel addresses, bank
// arbitration, bank read, crossbar, NPD products, then compare and child
// select. An evaluation that loses a pixel keeps the one it won and waits in
// one of two replay entries, which ask for their missing pixels every cycle
// while the lane issues for its other slots. After the fourth node the leaf
// score is added with saturation, and at the last tree of the stage the
// window's sum goes to the sequencer.
module tree_lane (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // stage and node file state
    input  logic              stage_start,
    input  logic [1:0]        buffer_loaded,
    input  logic [1:0][1:0]   buffer_tag,
    input  logic [1:0]        buffer_last,
    input  logic [1:0]        oldest_tag,
    output logic              hold_oldest,
    output logic              lane_busy,
    output logic              lane_idle,

    // windows
    input  logic              window_valid,
    input  logic [6:0]        window_x,
    input  logic [6:0]        window_y,
    input  logic              window_done,
    output logic              window_take,

    // node file
    output logic              node_buffer,
    output logic [3:0]        node_index,
    input  logic [35:0]       node_word,
    output logic              leaf_buffer,
    output logic [3:0]        leaf_index,
    input  logic [15:0]       leaf_score,

    // arbiter, new pair
    output logic              new_valid,
    output logic [10:0]       new_a_word,
    output logic [10:0]       new_b_word,
    output logic [4:0]        new_a_select,
    output logic [4:0]        new_b_select,
    input  logic              new_a_grant,
    input  logic              new_b_grant,

    // arbiter, replay entries, pixel a then b of entry 0 then entry 1
    output logic [3:0]        replay_valid,
    output logic [3:0][10:0]  replay_word,
    output logic [3:0][4:0]   replay_select,
    input  logic [3:0]        replay_grant,
    output logic [1:0]        entry_new,

    // pixels two cycles after their grant
    input  logic [7:0]        new_a_pixel,
    input  logic [7:0]        new_b_pixel,
    input  logic [3:0][7:0]   replay_pixel,

    // window results
    output logic              result_valid,
    output logic [6:0]        result_x,
    output logic [6:0]        result_y,
    output logic [15:0]       result_sum,
    input  logic              result_take
);

    localparam int SLOTS = 8;

    // slots
    logic [SLOTS-1:0]        slot_active;
    logic [SLOTS-1:0]        slot_wait;
    logic [SLOTS-1:0]        slot_busy;
    logic [SLOTS-1:0]        slot_leaf;
    logic [SLOTS-1:0][1:0]   slot_tag;
    logic [SLOTS-1:0][3:0]   slot_node;
    logic [SLOTS-1:0][15:0]  slot_sum;
    logic [SLOTS-1:0][6:0]   slot_x;
    logic [SLOTS-1:0][6:0]   slot_y;
    logic [SLOTS-1:0]        slot_clock;

    // slot pick and request stages
    logic                    pick_valid;
    logic [2:0]              pick_slot;
    logic                    pick_buffer;
    logic [3:0]              pick_node;
    logic [6:0]              pick_x;
    logic [6:0]              pick_y;
    logic                    leaf_pick_valid;
    logic [2:0]              leaf_pick_slot;
    logic                    leaf_pick_buffer;
    logic [3:0]              leaf_pick_index;
    logic                    leaf_pick_last;
    logic                    leaf_add_valid;
    logic [2:0]              leaf_add_slot;
    logic                    leaf_add_last;
    logic [15:0]             leaf_add_sum;
    logic [15:0]             leaf_add_score;
    logic                    request_valid;
    logic [2:0]              request_slot;
    logic [3:0]              request_node;
    logic [7:0]              request_lower;
    logic [7:0]              request_upper;
    logic [6:0]              request_ax;
    logic [6:0]              request_ay;
    logic [6:0]              request_bx;
    logic [6:0]              request_by;

    // replay entries
    logic [1:0]              entry_valid;
    logic [1:0]              entry_need_a;
    logic [1:0]              entry_need_b;
    logic [1:0][2:0]         entry_slot;
    logic [1:0][3:0]         entry_node;
    logic [1:0][7:0]         entry_lower;
    logic [1:0][7:0]         entry_upper;
    logic [1:0][6:0]         entry_ax;
    logic [1:0][6:0]         entry_ay;
    logic [1:0][6:0]         entry_bx;
    logic [1:0][6:0]         entry_by;
    logic [1:0][7:0]         entry_pixel_a;
    logic [1:0][7:0]         entry_pixel_b;
    logic [1:0]              entry_clock;
    logic                    entry_first_older;

    // bank read and crossbar stages
    logic                    advance_memory_valid;
    logic                    advance_memory_new;
    logic                    advance_memory_entry;
    logic                    advance_memory_a_now;
    logic                    advance_memory_b_now;
    logic [2:0]              advance_memory_slot;
    logic [3:0]              advance_memory_node;
    logic [7:0]              advance_memory_lower;
    logic [7:0]              advance_memory_upper;
    logic                    advance_cross_valid;
    logic                    advance_cross_new;
    logic                    advance_cross_entry;
    logic                    advance_cross_a_now;
    logic                    advance_cross_b_now;
    logic [2:0]              advance_cross_slot;
    logic [3:0]              advance_cross_node;
    logic [7:0]              advance_cross_lower;
    logic [7:0]              advance_cross_upper;
    logic                    store_memory_a;
    logic                    store_memory_b;
    logic                    store_memory_entry;
    logic [3:0]              store_memory_replay;
    logic                    store_cross_a;
    logic                    store_cross_b;
    logic                    store_cross_entry;
    logic [3:0]              store_cross_replay;

    // product and compare stages
    logic                    operand_valid;
    logic [7:0]              operand_a;
    logic [7:0]              operand_b;
    logic [7:0]              operand_lower;
    logic [7:0]              operand_upper;
    logic [2:0]              operand_slot;
    logic [3:0]              operand_node;
    logic                    compare_valid;
    logic signed [16:0]      compare_low;
    logic signed [16:0]      compare_high;
    logic signed [8:0]       compare_difference;
    logic                    compare_zero;
    logic                    compare_zero_pass;
    logic [2:0]              compare_slot;
    logic [3:0]              compare_node;

    // result queue
    logic [1:0]              result_count;
    logic [1:0][6:0]         queue_x;
    logic [1:0][6:0]         queue_y;
    logic [1:0][15:0]        queue_sum;

    // combinational
    logic [SLOTS-1:0]        slot_tree_ready;
    logic [SLOTS-1:0]        slot_last;
    logic [SLOTS-1:0]        select_ready;
    logic [SLOTS-1:0]        select_oldest;
    logic [SLOTS-1:0]        select_candidates;
    logic [SLOTS-1:0]        leaf_candidates;
    logic [2:0]              select_slot;
    logic                    select_bypass;
    logic                    leaf_bypass;
    logic [2:0]              leaf_slot;
    logic [2:0]              wait_slot;
    logic                    select_any;
    logic                    leaf_any;
    logic                    wait_any;
    logic                    issue;
    logic                    new_done;
    logic [1:0]              entry_done;
    logic [1:0]              advance_entry;
    logic                    advance_new;
    logic                    advance_any;
    logic                    advance_index;
    logic                    older_entry;
    logic                    allocate;
    logic                    allocate_entry;
    logic                    entry_frees;
    logic                    entries_ok;
    logic [7:0]              ax_sum;
    logic [7:0]              ay_sum;
    logic [7:0]              bx_sum;
    logic [7:0]              by_sum;
    logic [6:0]              issue_ax;
    logic [6:0]              issue_ay;
    logic [6:0]              issue_bx;
    logic [6:0]              issue_by;
    logic [7:0]              advance_a;
    logic [7:0]              advance_b;
    logic [8:0]              pixel_total;
    logic signed [8:0]       pixel_difference;
    logic signed [16:0]      product_low;
    logic signed [16:0]      product_high;
    logic signed [16:0]      scaled_difference;
    logic                    node_pass;
    logic                    compare_deepest;
    logic [3:0]              compare_child;
    logic [3:0]              compare_leaf;
    logic signed [16:0]      leaf_total;
    logic [15:0]             leaf_saturated;
    logic                    leaf_space;
    logic                    result_push;

    // slot readiness
    // Slots are picked a cycle ahead of their issue or leaf step. A slot
    // leaving the compare stage counts as ready in that cycle, so the picks
    // cost no cycle of the window's loop.
    always_comb begin
        leaf_space = (3'(result_count) + 3'(leaf_pick_valid && leaf_pick_last) + 3'(leaf_add_valid && leaf_add_last)) < 3'd2;
        for (int s = 0; s < SLOTS; s++) begin
            slot_tree_ready[s] = buffer_loaded[slot_tag[s][0]] && (buffer_tag[slot_tag[s][0]] == slot_tag[s]);
            slot_last[s] = buffer_last[slot_tag[s][0]];
            select_ready[s] = (slot_active[s] && !slot_busy[s] && !slot_leaf[s] && slot_tree_ready[s]
                               && !(pick_valid && (pick_slot == 3'(s))))
                              || (compare_valid && (compare_slot == 3'(s)) && !compare_deepest && slot_tree_ready[s]);
            select_oldest[s] = select_ready[s] && (slot_tag[s] == oldest_tag);
            leaf_candidates[s] = ((slot_active[s] && !slot_busy[s] && slot_leaf[s]
                                   && !(leaf_pick_valid && (leaf_pick_slot == 3'(s)))
                                   && !(leaf_add_valid && (leaf_add_slot == 3'(s))))
                                  || (compare_valid && (compare_slot == 3'(s)) && compare_deepest))
                                 && (!slot_last[s] || leaf_space);
        end
        select_candidates = (select_oldest != '0) ? select_oldest : select_ready;
    end

    // slot picks, lowest index first
    always_comb begin
        select_slot = '0;
        leaf_slot = '0;
        wait_slot = '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (select_candidates[s]) begin
                select_slot = 3'(s);
            end
            if (leaf_candidates[s]) begin
                leaf_slot = 3'(s);
            end
            if (slot_wait[s]) begin
                wait_slot = 3'(s);
            end
        end
        select_any = select_candidates != '0;
        select_bypass = compare_valid && (compare_slot == select_slot);
        leaf_bypass = compare_valid && (compare_slot == leaf_slot);
        leaf_any = leaf_candidates != '0;
        wait_any = slot_wait != '0;
    end

    // replay requests
    always_comb begin
        for (int e = 0; e < 2; e++) begin
            replay_valid[2 * e] = entry_valid[e] && entry_need_a[e];
            replay_valid[2 * e + 1] = entry_valid[e] && entry_need_b[e];
            replay_word[2 * e] = {entry_ay[e][6:2], entry_ax[e][6:3], entry_ay[e][1:0]};
            replay_word[2 * e + 1] = {entry_by[e][6:2], entry_bx[e][6:3], entry_by[e][1:0]};
            replay_select[2 * e] = {entry_ay[e][1:0], entry_ax[e][2:0]};
            replay_select[2 * e + 1] = {entry_by[e][1:0], entry_bx[e][2:0]};
        end
    end

    // oldest evaluation with every pixel granted moves on, one a cycle
    always_comb begin
        new_done = request_valid && new_a_grant && new_b_grant;
        for (int e = 0; e < 2; e++) begin
            entry_done[e] = entry_valid[e] && (!entry_need_a[e] || replay_grant[2 * e])
                            && (!entry_need_b[e] || replay_grant[2 * e + 1]);
        end
        older_entry = !entry_first_older;
        advance_entry = 2'b00;
        advance_new = 1'b0;
        if (entry_done[older_entry]) begin
            advance_entry[older_entry] = 1'b1;
        end else if (entry_done[!older_entry]) begin
            advance_entry[!older_entry] = 1'b1;
        end else begin
            advance_new = new_done;
        end
        advance_any = (advance_entry != 2'b00) || advance_new;
        advance_index = advance_entry[1];
        allocate = request_valid && !advance_new;
        allocate_entry = entry_valid[0];
    end

    // issue
    // A new evaluation goes out only while a replay entry is sure to be free
    // for it one cycle later, should it lose a pixel.
    always_comb begin
        entry_frees = entry_done != 2'b00;
        case (entry_valid)
            2'b00: entries_ok = 1'b1;
            2'b11: entries_ok = entry_frees && !request_valid;
            default: entries_ok = !request_valid || entry_frees || new_done;
        endcase
        issue = pick_valid && entries_ok;
    end

    // leaf pick, leaf read and leaf add registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            leaf_pick_valid <= 1'b0;
            leaf_add_valid <= 1'b0;
        end else if (stage_start) begin
            leaf_pick_valid <= 1'b0;
            leaf_add_valid <= 1'b0;
        end else begin
            leaf_pick_valid <= leaf_any;
            leaf_add_valid <= leaf_pick_valid;
        end
    end

    always_ff @(posedge clk) begin
        leaf_pick_slot <= leaf_slot;
        leaf_pick_buffer <= slot_tag[leaf_slot][0];
        leaf_pick_index <= leaf_bypass ? compare_leaf : slot_node[leaf_slot];
        leaf_pick_last <= slot_last[leaf_slot];
        leaf_add_slot <= leaf_pick_slot;
        leaf_add_last <= leaf_pick_last;
        leaf_add_sum <= slot_sum[leaf_pick_slot];
        leaf_add_score <= leaf_score;
    end

    // pick register, held while its slot waits for an entry
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else if (stage_start) begin
            pick_valid <= 1'b0;
        end else if (!pick_valid || issue) begin
            pick_valid <= select_any;
        end
    end

    always_ff @(posedge clk) begin
        if (!pick_valid || issue) begin
            pick_slot <= select_slot;
            pick_buffer <= slot_tag[select_slot][0];
            pick_node <= select_bypass ? compare_child : slot_node[select_slot];
            pick_x <= slot_x[select_slot];
            pick_y <= slot_y[select_slot];
        end
    end

    // node file reads
    always_comb begin
        node_buffer = pick_buffer;
        node_index = pick_node;
        leaf_buffer = leaf_pick_buffer;
        leaf_index = leaf_pick_index;
    end

    // pixel addresses clamped to the tile
    always_comb begin
        ax_sum = {1'b0, pick_x} + {3'b000, node_word[4:0]};
        ay_sum = {1'b0, pick_y} + {3'b000, node_word[9:5]};
        bx_sum = {1'b0, pick_x} + {3'b000, node_word[14:10]};
        by_sum = {1'b0, pick_y} + {3'b000, node_word[19:15]};
        issue_ax = ax_sum[7] ? 7'd127 : ax_sum[6:0];
        issue_ay = ay_sum[7] ? 7'd127 : ay_sum[6:0];
        issue_bx = bx_sum[7] ? 7'd127 : bx_sum[6:0];
        issue_by = by_sum[7] ? 7'd127 : by_sum[6:0];
    end

    // request register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        request_slot <= pick_slot;
        request_node <= pick_node;
        request_lower <= node_word[27:20];
        request_upper <= node_word[35:28];
        request_ax <= issue_ax;
        request_ay <= issue_ay;
        request_bx <= issue_bx;
        request_by <= issue_by;
    end

    always_comb begin
        new_valid = request_valid;
        new_a_word = {request_ay[6:2], request_ax[6:3], request_ay[1:0]};
        new_b_word = {request_by[6:2], request_bx[6:3], request_by[1:0]};
        new_a_select = {request_ay[1:0], request_ax[2:0]};
        new_b_select = {request_by[1:0], request_bx[2:0]};
    end

    // replay entry control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            entry_new <= 2'b00;
            entry_first_older <= 1'b0;
        end else begin
            entry_new <= 2'b00;
            if (allocate) begin
                entry_new[allocate_entry] <= 1'b1;
                entry_first_older <= allocate_entry;
            end
            for (int e = 0; e < 2; e++) begin
                if (allocate && (allocate_entry == 1'(e))) begin
                    entry_valid[e] <= 1'b1;
                end else if (advance_entry[e]) begin
                    entry_valid[e] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            if (allocate && (allocate_entry == 1'(e))) begin
                entry_need_a[e] <= !new_a_grant;
                entry_need_b[e] <= !new_b_grant;
            end else begin
                if (replay_grant[2 * e]) begin
                    entry_need_a[e] <= 1'b0;
                end
                if (replay_grant[2 * e + 1]) begin
                    entry_need_b[e] <= 1'b0;
                end
            end
        end
    end

    // replay entry context, written once per entry
    for (genvar e = 0; e < 2; e++) begin : gen_entry
        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (allocate && (allocate_entry == 1'(e))),
            .test_enable (scan_en),
            .gated_clk   (entry_clock[e])
        );

        logic [2:0] slot;
        logic [3:0] node;
        logic [7:0] lower;
        logic [7:0] upper;
        logic [6:0] ax;
        logic [6:0] ay;
        logic [6:0] bx;
        logic [6:0] by;

        always_ff @(posedge entry_clock[e]) begin
            slot <= request_slot;
            node <= request_node;
            lower <= request_lower;
            upper <= request_upper;
            ax <= request_ax;
            ay <= request_ay;
            bx <= request_bx;
            by <= request_by;
        end

        assign entry_slot[e] = slot;
        assign entry_node[e] = node;
        assign entry_lower[e] = lower;
        assign entry_upper[e] = upper;
        assign entry_ax[e] = ax;
        assign entry_ay[e] = ay;
        assign entry_bx[e] = bx;
        assign entry_by[e] = by;
    end

    // bank read and crossbar stages
    // The moving evaluation takes its context along at the grant, because a
    // freed entry can be written again one cycle later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            advance_memory_valid <= 1'b0;
            advance_cross_valid <= 1'b0;
        end else begin
            advance_memory_valid <= advance_any;
            advance_cross_valid <= advance_memory_valid;
        end
    end

    always_ff @(posedge clk) begin
        advance_memory_new <= advance_new;
        advance_memory_entry <= advance_index;
        if (advance_new) begin
            advance_memory_a_now <= 1'b1;
            advance_memory_b_now <= 1'b1;
            advance_memory_slot <= request_slot;
            advance_memory_node <= request_node;
            advance_memory_lower <= request_lower;
            advance_memory_upper <= request_upper;
        end else begin
            advance_memory_a_now <= entry_need_a[advance_index];
            advance_memory_b_now <= entry_need_b[advance_index];
            advance_memory_slot <= entry_slot[advance_index];
            advance_memory_node <= entry_node[advance_index];
            advance_memory_lower <= entry_lower[advance_index];
            advance_memory_upper <= entry_upper[advance_index];
        end
        advance_cross_new <= advance_memory_new;
        advance_cross_entry <= advance_memory_entry;
        advance_cross_a_now <= advance_memory_a_now;
        advance_cross_b_now <= advance_memory_b_now;
        advance_cross_slot <= advance_memory_slot;
        advance_cross_node <= advance_memory_node;
        advance_cross_lower <= advance_memory_lower;
        advance_cross_upper <= advance_memory_upper;
        store_memory_a <= allocate && new_a_grant;
        store_memory_b <= allocate && new_b_grant;
        store_memory_entry <= allocate_entry;
        store_memory_replay <= replay_grant;
        store_cross_a <= store_memory_a;
        store_cross_b <= store_memory_b;
        store_cross_entry <= store_memory_entry;
        store_cross_replay <= store_memory_replay;
    end

    // entry pixels
    // Every pixel of an evaluation arrives before any pixel of the next
    // evaluation in the same entry, so arrivals are written whatever the
    // entry state.
    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            if (store_cross_replay[2 * e]) begin
                entry_pixel_a[e] <= replay_pixel[2 * e];
            end else if (store_cross_a && (store_cross_entry == 1'(e))) begin
                entry_pixel_a[e] <= new_a_pixel;
            end
            if (store_cross_replay[2 * e + 1]) begin
                entry_pixel_b[e] <= replay_pixel[2 * e + 1];
            end else if (store_cross_b && (store_cross_entry == 1'(e))) begin
                entry_pixel_b[e] <= new_b_pixel;
            end
        end
    end

    // operands from the crossbar and the entries
    always_comb begin
        if (advance_cross_new) begin
            advance_a = new_a_pixel;
            advance_b = new_b_pixel;
        end else begin
            advance_a = advance_cross_a_now ? replay_pixel[2 * int'(advance_cross_entry)] : entry_pixel_a[advance_cross_entry];
            advance_b = advance_cross_b_now ? replay_pixel[2 * int'(advance_cross_entry) + 1] : entry_pixel_b[advance_cross_entry];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= advance_cross_valid;
        end
    end

    always_ff @(posedge clk) begin
        operand_a <= advance_a;
        operand_b <= advance_b;
        operand_lower <= advance_cross_lower;
        operand_upper <= advance_cross_upper;
        operand_slot <= advance_cross_slot;
        operand_node <= advance_cross_node;
    end

    // NPD products
    always_comb begin
        pixel_total = {1'b0, operand_a} + {1'b0, operand_b};
        pixel_difference = $signed({1'b0, operand_a}) - $signed({1'b0, operand_b});
        product_low = $signed(operand_lower) * $signed({1'b0, pixel_total});
        product_high = $signed(operand_upper) * $signed({1'b0, pixel_total});
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= operand_valid;
        end
    end

    always_ff @(posedge clk) begin
        compare_low <= product_low;
        compare_high <= product_high;
        compare_difference <= pixel_difference;
        compare_zero <= pixel_total == 9'd0;
        compare_zero_pass <= (operand_lower[7] || (operand_lower == 8'd0)) && !operand_upper[7];
        compare_slot <= operand_slot;
        compare_node <= operand_node;
    end

    // compare and child select
    // A zero pixel sum reads as a zero feature: the node passes when lower <= 0 <= upper.
    always_comb begin
        scaled_difference = {compare_difference[8], compare_difference, 7'd0};
        if (compare_zero) begin
            node_pass = compare_zero_pass;
        end else begin
            node_pass = (compare_low <= scaled_difference) && (scaled_difference <= compare_high);
        end
        compare_deepest = compare_node >= 4'd7;
        compare_child = {compare_node[2:0], 1'b1} + {3'b000, node_pass};
        compare_leaf = {compare_node[2:0] + 3'd1, node_pass};
    end

    // leaf score
    always_comb begin
        leaf_total = $signed({leaf_add_sum[15], leaf_add_sum}) + $signed({leaf_add_score[15], leaf_add_score});
        if (leaf_total[16] != leaf_total[15]) begin
            leaf_saturated = {leaf_total[16], {15{!leaf_total[16]}}};
        end else begin
            leaf_saturated = leaf_total[15:0];
        end
        result_push = leaf_add_valid && leaf_add_last;
        window_take = wait_any && window_valid;
    end

    // slot state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_active <= '0;
            slot_wait <= '0;
            slot_busy <= '0;
        end else if (stage_start) begin
            slot_active <= '0;
            slot_wait <= '1;
            slot_busy <= '0;
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                if (issue && (pick_slot == 3'(s))) begin
                    slot_busy[s] <= 1'b1;
                end else if (compare_valid && (compare_slot == 3'(s))) begin
                    slot_busy[s] <= 1'b0;
                end
                if (slot_wait[s] && window_done) begin
                    slot_wait[s] <= 1'b0;
                end else if (window_take && (wait_slot == 3'(s))) begin
                    slot_wait[s] <= 1'b0;
                    slot_active[s] <= 1'b1;
                end else if (result_push && (leaf_add_slot == 3'(s))) begin
                    slot_wait[s] <= 1'b1;
                    slot_active[s] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (stage_start) begin
                slot_tag[s] <= 2'd0;
            end else if (leaf_add_valid && (leaf_add_slot == 3'(s))) begin
                slot_tag[s] <= slot_tag[s] + 2'd1;
            end
            if (window_take && (wait_slot == 3'(s))) begin
                slot_node[s] <= 4'd0;
                slot_leaf[s] <= 1'b0;
                slot_sum[s] <= 16'd0;
            end else if (compare_valid && (compare_slot == 3'(s))) begin
                slot_node[s] <= compare_deepest ? compare_leaf : compare_child;
                slot_leaf[s] <= compare_deepest;
            end else if (leaf_add_valid && (leaf_add_slot == 3'(s))) begin
                slot_node[s] <= 4'd0;
                slot_leaf[s] <= 1'b0;
                slot_sum[s] <= leaf_saturated;
            end
        end
    end

    // window origin per slot
    for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (window_take && (wait_slot == 3'(s))),
            .test_enable (scan_en),
            .gated_clk   (slot_clock[s])
        );

        logic [6:0] x;
        logic [6:0] y;

        always_ff @(posedge slot_clock[s]) begin
            x <= window_x;
            y <= window_y;
        end

        assign slot_x[s] = x;
        assign slot_y[s] = y;
    end

    // result queue
    always_comb begin
        result_valid = result_count != 2'd0;
        result_x = queue_x[0];
        result_y = queue_y[0];
        result_sum = queue_sum[0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_count <= 2'd0;
        end else if (result_push && !(result_valid && result_take)) begin
            result_count <= result_count + 2'd1;
        end else if (!result_push && result_valid && result_take) begin
            result_count <= result_count - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (result_valid && result_take) begin
            queue_x[0] <= queue_x[1];
            queue_y[0] <= queue_y[1];
            queue_sum[0] <= queue_sum[1];
        end
        if (result_push) begin
            if (result_count == 2'd0 || (result_count == 2'd1 && result_take)) begin
                queue_x[0] <= slot_x[leaf_add_slot];
                queue_y[0] <= slot_y[leaf_add_slot];
                queue_sum[0] <= leaf_saturated;
            end else begin
                queue_x[1] <= slot_x[leaf_add_slot];
                queue_y[1] <= slot_y[leaf_add_slot];
                queue_sum[1] <= leaf_saturated;
            end
        end
    end

    // lane state for the sequencer
    always_comb begin
        hold_oldest = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
            if ((slot_active[s] || slot_wait[s]) && (slot_tag[s] == oldest_tag)) begin
                hold_oldest = 1'b1;
            end
        end
        lane_busy = (slot_active | slot_wait) != '0;
        lane_idle = !lane_busy && (result_count == 2'd0);
    end

endmodule
