// The landmark unit groups the survivors of the last stage into faces and refines five landmarks on each of them.
// After detection it reads the model header, mean shape and survivor bitmap from the node store, takes one
// survivor a cycle in window order and keeps up to 16 accepted faces in flops. Each face then runs five independent
// tree walks, one per landmark, which share the node, leaf and pixel ports so that each walk's read latency is
// covered by the others.
module landmark_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        detect_done,
    output logic        ns_rd,
    output logic [9:0]  ns_addr,
    input  logic [63:0] ns_data,
    output logic        ls_rd,
    output logic [8:0]  ls_addr,
    input  logic [63:0] ls_data,
    output logic        px_req,
    output logic [6:0]  px_ax,
    output logic [6:0]  px_ay,
    output logic [6:0]  px_bx,
    output logic [6:0]  px_by,
    input  logic        px_gnt,
    input  logic        px_rsp_valid,
    input  logic [7:0]  px_rsp_a,
    input  logic [7:0]  px_rsp_b,
    output logic        face_valid,
    input  logic        face_ready,
    output logic [3:0]  face_index,
    output logic [6:0]  face_wx,
    output logic [6:0]  face_wy,
    output logic [59:0] face_lx,
    output logic [59:0] face_ly,
    output logic        end_valid,
    input  logic        end_ready,
    output logic [4:0]  end_faces,
    output logic [7:0]  end_dropped,
    output logic [13:0] end_survivors,
    output logic [23:0] end_lm_evals
);

    localparam int LANDMARKS    = 5;
    localparam int FACES        = 16;
    localparam int HEADER_WORDS = 4;
    localparam int BITMAP_WORDS = 186;

    localparam logic [7:0]  READS_TOTAL = 8'(HEADER_WORDS + BITMAP_WORDS);
    localparam logic [7:0]  LAST_READ   = 8'(HEADER_WORDS + BITMAP_WORDS - 1);
    localparam logic [9:0]  BITMAP_BASE = 10'd838;
    localparam logic [6:0]  WINDOW_SIDE = 7'd109;
    localparam logic [6:0]  WORD_BITS   = 7'd64;
    localparam logic [5:0]  TREE_BASE   = 6'd4;
    localparam logic [6:0]  TREE_STRIDE = 7'd5;
    localparam logic [7:0]  GROUP_RANGE = 8'd9;
    localparam logic [10:0] COORD_MAX   = 11'd2047;

    // 11,881 windows end at bit 40 of the last word
    localparam logic [63:0] LAST_WORD_MASK = {23'd0, {41{1'b1}}};

    typedef enum logic [2:0] {
        PHASE_IDLE,
        PHASE_SCAN,
        PHASE_INIT,
        PHASE_RUN,
        PHASE_OUTPUT,
        PHASE_END
    } phase_t;

    typedef enum logic [1:0] {
        READ_HEADER,
        READ_BITMAP,
        READ_NODE
    } read_kind_t;

    typedef enum logic [2:0] {
        WALK_DONE,
        WALK_NODE,
        WALK_NODE_WAIT,
        WALK_PIXEL,
        WALK_PIXEL_WAIT,
        WALK_LEAF,
        WALK_LEAF_WAIT
    } walk_t;

    phase_t      phase;

    // Node store read tags, a read index or a walk
    read_kind_t  ns_kind0;
    logic [7:0]  ns_tag0;
    logic        ns_valid1;
    read_kind_t  ns_kind1;
    logic [7:0]  ns_tag1;
    logic        ns_valid2;
    read_kind_t  ns_kind2;
    logic [7:0]  ns_tag2;

    // Header and mean shape
    logic [3:0]  rounds;
    logic [6:0]  first_tree;
    logic [11:0] mean_x [LANDMARKS];
    logic [11:0] mean_y [LANDMARKS];

    // Bitmap walk
    logic [7:0]  read_index;
    logic [7:0]  load_index;
    logic        scan_hold;
    logic [63:0] scan_mask;
    logic [6:0]  scan_base_x;
    logic [6:0]  scan_base_y;
    logic        pick_valid;
    logic [5:0]  pick_bit;
    logic [6:0]  pick_base_x;
    logic [6:0]  pick_base_y;
    logic        candidate_valid;
    logic [6:0]  candidate_x;
    logic [6:0]  candidate_y;

    // Accepted faces
    logic        pending_valid;
    logic [6:0]  pending_x;
    logic [6:0]  pending_y;
    logic [3:0]  pending_index;
    logic [6:0]  face_x [FACES];
    logic [6:0]  face_y [FACES];
    logic [15:0] face_written;
    logic [4:0]  face_count;
    logic [7:0]  dropped;
    logic [13:0] survivors;
    logic [3:0]  face_cursor;
    logic [12:0] evaluations;

    // Landmark walks
    walk_t       walk_state [LANDMARKS];
    logic [10:0] walk_x [LANDMARKS];
    logic [10:0] walk_y [LANDMARKS];
    logic [6:0]  walk_tree [LANDMARKS];
    logic [3:0]  walk_round [LANDMARKS];
    logic [3:0]  walk_node [LANDMARKS];
    logic [1:0]  walk_depth [LANDMARKS];
    logic [6:0]  walk_ax [LANDMARKS];
    logic [6:0]  walk_ay [LANDMARKS];
    logic [6:0]  walk_bx [LANDMARKS];
    logic [6:0]  walk_by [LANDMARKS];
    logic [8:0]  walk_threshold [LANDMARKS];

    logic [7:0]  anchor_x;
    logic [7:0]  anchor_y;

    // Pixel port
    logic [2:0]  px_walk;
    logic [2:0]  pixel_queue [LANDMARKS];
    logic [2:0]  pixel_queue_count;
    logic        response_valid;
    logic [7:0]  response_a;
    logic [7:0]  response_b;
    logic [2:0]  response_walk;

    // Leaf store read tags
    logic [2:0]  ls_walk0;
    logic [1:0]  ls_slot0;
    logic        ls_valid1;
    logic [2:0]  ls_walk1;
    logic [1:0]  ls_slot1;
    logic        ls_valid2;
    logic [2:0]  ls_walk2;
    logic [1:0]  ls_slot2;
    logic [10:0] leaf_base_x;
    logic [10:0] leaf_base_y;

    // Combinational
    logic        scan_issue;
    logic        bitmap_arrival;
    logic        word_load;
    logic        word_reject;
    logic [63:0] mask_less;
    logic [63:0] mask_lowest;
    logic [5:0]  lowest_bit;
    logic [7:0]  base_sum;
    logic [7:0]  base_wrap;
    logic [6:0]  next_base_x;
    logic [6:0]  next_base_y;
    logic [7:0]  pick_sum;
    logic [7:0]  pick_wrap;
    logic        merged;
    logic        accept;
    logic        scan_finished;
    logic        walks_done;
    logic        output_load;

    logic [10:0] anchor_source_x;
    logic [10:0] anchor_source_y;
    logic [10:0] leaf_source_x;
    logic [10:0] leaf_source_y;
    logic [3:0]  leaf_source_round;
    logic [6:0]  leaf_source_tree;
    logic [8:0]  response_threshold;
    logic [3:0]  response_node;
    logic [1:0]  response_depth;
    logic [6:0]  response_tree;

    logic        node_request;
    logic [2:0]  node_walk;
    logic        pixel_request;
    logic [2:0]  pixel_walk;
    logic        leaf_request;
    logic [2:0]  leaf_walk;

    logic [9:0]  response_difference;
    logic        response_pass;
    logic [3:0]  response_child;
    logic [3:0]  response_leaf;
    logic        response_last;
    logic        child_want;
    logic        leaf_want;
    logic        node_arrival;
    logic [2:0]  node_arrival_walk;
    logic [6:0]  fresh_ax;
    logic [6:0]  fresh_ay;
    logic [6:0]  fresh_bx;
    logic [6:0]  fresh_by;

    logic [15:0] leaf_word;
    logic [10:0] leaf_new_x;
    logic [10:0] leaf_new_y;
    logic [3:0]  leaf_round;
    logic [6:0]  leaf_next_tree;
    logic        root_want;

    logic        node_grant_waiting;
    logic        node_grant_child;
    logic        node_grant_root;
    logic        leaf_grant_waiting;
    logic        leaf_grant_child;
    logic        pixel_load;
    logic        pixel_grant_waiting;
    logic        pixel_grant_fresh;
    logic        pixel_push;

    // A difference of -9 to 9 maps to 0 to 18 once 9 is added modulo 256
    function automatic logic near_window(input logic [6:0] a, input logic [6:0] b);
        logic [7:0] offset;
        offset = {1'b0, a} - {1'b0, b} + GROUP_RANGE;
        return offset <= {GROUP_RANGE[6:0], 1'b0};
    endfunction

    function automatic logic [6:0] clamp_pixel(input logic [7:0] anchor, input logic [4:0] offset);
        logic [8:0] sum;
        sum = {1'b0, anchor} + {{4{offset[4]}}, offset};
        if (sum[8]) begin
            return 7'd0;
        end else if (sum[7]) begin
            return 7'd127;
        end
        return sum[6:0];
    endfunction

    function automatic logic [10:0] saturate_coordinate(input logic [12:0] sum);
        if (sum[12]) begin
            return 11'd0;
        end else if (sum[11]) begin
            return COORD_MAX;
        end
        return sum[10:0];
    endfunction

    function automatic logic [10:0] limit_coordinate(input logic [12:0] sum);
        if (sum[12:11] != 2'd0) begin
            return COORD_MAX;
        end
        return sum[10:0];
    endfunction

    // Walk fields by tag
    always_comb begin
        anchor_source_x    = 11'd0;
        anchor_source_y    = 11'd0;
        leaf_source_x      = 11'd0;
        leaf_source_y      = 11'd0;
        leaf_source_round  = 4'd0;
        leaf_source_tree   = 7'd0;
        response_threshold = 9'd0;
        response_node      = 4'd0;
        response_depth     = 2'd0;
        response_tree      = 7'd0;
        for (int k = 0; k < LANDMARKS; k++) begin
            anchor_source_x    = anchor_source_x | (walk_x[k] & {11{ns_tag1[2:0] == 3'(k)}});
            anchor_source_y    = anchor_source_y | (walk_y[k] & {11{ns_tag1[2:0] == 3'(k)}});
            leaf_source_x      = leaf_source_x | (walk_x[k] & {11{ls_walk1 == 3'(k)}});
            leaf_source_y      = leaf_source_y | (walk_y[k] & {11{ls_walk1 == 3'(k)}});
            leaf_source_round  = leaf_source_round | (walk_round[k] & {4{ls_walk2 == 3'(k)}});
            leaf_source_tree   = leaf_source_tree | (walk_tree[k] & {7{ls_walk2 == 3'(k)}});
            response_threshold = response_threshold | (walk_threshold[k] & {9{response_walk == 3'(k)}});
            response_node      = response_node | (walk_node[k] & {4{response_walk == 3'(k)}});
            response_depth     = response_depth | (walk_depth[k] & {2{response_walk == 3'(k)}});
            response_tree      = response_tree | (walk_tree[k] & {7{response_walk == 3'(k)}});
        end
    end

    // Waiting walks, lowest first
    always_comb begin
        node_request  = 1'b0;
        node_walk     = 3'd0;
        pixel_request = 1'b0;
        pixel_walk    = 3'd0;
        leaf_request  = 1'b0;
        leaf_walk     = 3'd0;
        for (int k = LANDMARKS - 1; k >= 0; k--) begin
            if (walk_state[k] == WALK_NODE) begin
                node_request = 1'b1;
                node_walk    = 3'(k);
            end
            if (walk_state[k] == WALK_PIXEL) begin
                pixel_request = 1'b1;
                pixel_walk    = 3'(k);
            end
            if (walk_state[k] == WALK_LEAF) begin
                leaf_request = 1'b1;
                leaf_walk    = 3'(k);
            end
        end
    end

    // Node test on the registered pixel pair
    assign response_difference = {2'd0, response_a} - {2'd0, response_b};
    assign response_pass       = $signed(response_difference) > $signed({response_threshold[8], response_threshold});
    assign response_child      = {response_node[2:0], 1'b1} + 4'(response_pass);
    assign response_last       = (response_depth == 2'd3);

    // The last child is 15 to 30, so the leaf is the child plus 1 modulo 16
    assign response_leaf = response_child + 4'd1;

    assign child_want = response_valid & ~response_last;
    assign leaf_want  = response_valid & response_last;

    // Increment with saturation
    assign leaf_word      = ls_data[16 * ls_slot2 +: 16];
    assign leaf_new_x     = saturate_coordinate({2'd0, leaf_base_x} + {{5{leaf_word[7]}}, leaf_word[7:0]});
    assign leaf_new_y     = saturate_coordinate({2'd0, leaf_base_y} + {{5{leaf_word[15]}}, leaf_word[15:8]});
    assign leaf_round     = leaf_source_round + 4'd1;
    assign leaf_next_tree = leaf_source_tree + TREE_STRIDE;
    assign root_want      = ls_valid2 & (leaf_round != rounds);

    // Waiting walks get a port first, then a walk straight from its node test or its leaf
    assign node_grant_waiting = node_request;
    assign node_grant_child   = ~node_request & child_want;
    assign node_grant_root    = ~node_request & ~child_want & root_want;
    assign leaf_grant_waiting = leaf_request;
    assign leaf_grant_child   = ~leaf_request & leaf_want;

    // Node store reads
    assign scan_issue = (phase == PHASE_SCAN) & (read_index != READS_TOTAL) & ~scan_hold;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ns_rd     <= 1'b0;
            ns_valid1 <= 1'b0;
            ns_valid2 <= 1'b0;
        end else begin
            ns_rd     <= scan_issue | node_grant_waiting | node_grant_child | node_grant_root;
            ns_valid1 <= ns_rd;
            ns_valid2 <= ns_valid1;
        end
    end

    always_ff @(posedge clk) begin
        if (scan_issue) begin
            ns_tag0 <= read_index;
            if (read_index < 8'(HEADER_WORDS)) begin
                ns_kind0 <= READ_HEADER;
                ns_addr  <= 10'(read_index);
            end else begin
                ns_kind0 <= READ_BITMAP;
                ns_addr  <= 10'(read_index - 8'(HEADER_WORDS)) + BITMAP_BASE;
            end
        end else if (node_grant_waiting) begin
            ns_kind0 <= READ_NODE;
            ns_tag0  <= 8'(node_walk);
            ns_addr  <= {walk_tree[node_walk][5:0] + TREE_BASE, walk_node[node_walk]};
        end else if (node_grant_child) begin
            ns_kind0 <= READ_NODE;
            ns_tag0  <= 8'(response_walk);
            ns_addr  <= {response_tree[5:0] + TREE_BASE, response_child};
        end else begin
            ns_kind0 <= READ_NODE;
            ns_tag0  <= 8'(ls_walk2);
            ns_addr  <= {leaf_next_tree[5:0] + TREE_BASE, 4'd0};
        end
        ns_kind1 <= ns_kind0;
        ns_tag1  <= ns_tag0;
        ns_kind2 <= ns_kind1;
        ns_tag2  <= ns_tag1;
    end

    // Header capture
    for (genvar w = 0; w < HEADER_WORDS; w++) begin : gen_header
        logic header_clock;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (ns_valid2 && ns_kind2 == READ_HEADER && ns_tag2 == 8'(w)),
            .test_enable (scan_en),
            .gated_clk   (header_clock)
        );

        if (w == 0) begin : gen_counts
            always_ff @(posedge header_clock) begin
                rounds     <= ns_data[7:4];
                first_tree <= ns_data[14:8];
            end
        end else begin : gen_shape
            for (genvar h = 0; h < 2; h++) begin : gen_half
                if (2 * (w - 1) + h < LANDMARKS) begin : gen_landmark
                    logic [11:0] shape_x;
                    logic [11:0] shape_y;

                    always_ff @(posedge header_clock) begin
                        shape_x <= ns_data[24 * h +: 12];
                        shape_y <= ns_data[24 * h + 12 +: 12];
                    end

                    assign mean_x[2 * (w - 1) + h] = shape_x;
                    assign mean_y[2 * (w - 1) + h] = shape_y;
                end
            end
        end
    end

    // Lowest survivor of the current word
    assign mask_less   = scan_mask & (scan_mask - 64'd1);
    assign mask_lowest = scan_mask & ~(scan_mask - 64'd1);

    always_comb begin
        lowest_bit = 6'd0;
        for (int b = 0; b < 64; b++) begin
            for (int j = 0; j < 6; j++) begin
                if (b[j]) begin
                    lowest_bit[j] = lowest_bit[j] | mask_lowest[b];
                end
            end
        end
    end

    // Bitmap words are read one a cycle. A word that arrives while the current one still holds two or more
    // survivors is dropped, and the walk reads it again once the current word is down to its last survivor.
    assign bitmap_arrival = ns_valid2 & (ns_kind2 == READ_BITMAP) & (ns_tag2 == load_index);
    assign word_load      = bitmap_arrival & (mask_less == 64'd0);
    assign word_reject    = bitmap_arrival & (mask_less != 64'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_index <= 8'd0;
            scan_hold  <= 1'b0;
        end else if (detect_done && phase == PHASE_IDLE) begin
            read_index <= 8'd0;
            scan_hold  <= 1'b0;
        end else if (word_reject) begin
            read_index <= load_index;
            scan_hold  <= 1'b1;
        end else begin
            if (scan_issue) begin
                read_index <= read_index + 8'd1;
            end
            if (mask_less == 64'd0) begin
                scan_hold <= 1'b0;
            end
        end
    end

    assign base_sum  = {1'b0, scan_base_x} + {1'b0, WORD_BITS};
    assign base_wrap = base_sum - {1'b0, WINDOW_SIDE};

    always_comb begin
        if (load_index == 8'(HEADER_WORDS)) begin
            next_base_x = 7'd0;
            next_base_y = 7'd0;
        end else if (base_sum >= {1'b0, WINDOW_SIDE}) begin
            next_base_x = base_wrap[6:0];
            next_base_y = scan_base_y + 7'd1;
        end else begin
            next_base_x = base_sum[6:0];
            next_base_y = scan_base_y;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_mask  <= 64'd0;
            load_index <= 8'(HEADER_WORDS);
            pick_valid <= 1'b0;
        end else if (detect_done && phase == PHASE_IDLE) begin
            scan_mask  <= 64'd0;
            load_index <= 8'(HEADER_WORDS);
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= (scan_mask != 64'd0);
            if (word_load) begin
                scan_mask  <= (load_index == LAST_READ) ? (ns_data & LAST_WORD_MASK) : ns_data;
                load_index <= load_index + 8'd1;
            end else begin
                scan_mask <= mask_less;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (word_load) begin
            scan_base_x <= next_base_x;
            scan_base_y <= next_base_y;
        end
        pick_bit    <= lowest_bit;
        pick_base_x <= scan_base_x;
        pick_base_y <= scan_base_y;
    end

    // Window position of the survivor
    assign pick_sum  = {1'b0, pick_base_x} + {2'd0, pick_bit};
    assign pick_wrap = pick_sum - {1'b0, WINDOW_SIDE};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= pick_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (pick_sum >= {1'b0, WINDOW_SIDE}) begin
            candidate_x <= pick_wrap[6:0];
            candidate_y <= pick_base_y + 7'd1;
        end else begin
            candidate_x <= pick_sum[6:0];
            candidate_y <= pick_base_y;
        end
    end

    // Compare with the pending face as well, because its entry is written a cycle after acceptance
    always_comb begin
        merged = pending_valid
               & near_window(candidate_x, pending_x)
               & near_window(candidate_y, pending_y);
        for (int e = 0; e < FACES; e++) begin
            merged = merged
                   | (face_written[e]
                      & near_window(candidate_x, face_x[e])
                      & near_window(candidate_y, face_y[e]));
        end
    end

    assign accept = candidate_valid & ~merged & (face_count != 5'(FACES));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            face_written  <= 16'd0;
            face_count    <= 5'd0;
            dropped       <= 8'd0;
            survivors     <= 14'd0;
        end else if (detect_done && phase == PHASE_IDLE) begin
            pending_valid <= 1'b0;
            face_written  <= 16'd0;
            face_count    <= 5'd0;
            dropped       <= 8'd0;
            survivors     <= 14'd0;
        end else begin
            pending_valid <= accept;
            if (pending_valid) begin
                face_written[pending_index] <= 1'b1;
            end
            if (candidate_valid) begin
                survivors <= survivors + 14'd1;
            end
            if (accept) begin
                face_count <= face_count + 5'd1;
            end
            if (candidate_valid && !merged && !accept && dropped != 8'hff) begin
                dropped <= dropped + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            pending_x     <= candidate_x;
            pending_y     <= candidate_y;
            pending_index <= face_count[3:0];
        end
    end

    for (genvar e = 0; e < FACES; e++) begin : gen_face
        logic       face_clock;
        logic [6:0] entry_x;
        logic [6:0] entry_y;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (pending_valid && pending_index == 4'(e)),
            .test_enable (scan_en),
            .gated_clk   (face_clock)
        );

        always_ff @(posedge face_clock) begin
            entry_x <= pending_x;
            entry_y <= pending_y;
        end

        assign face_x[e] = entry_x;
        assign face_y[e] = entry_y;
    end

    assign scan_finished = (load_index == READS_TOTAL)
                         & (scan_mask == 64'd0)
                         & ~pick_valid
                         & ~candidate_valid
                         & ~pending_valid;

    // Phase sequence
    always_comb begin
        walks_done = 1'b1;
        for (int k = 0; k < LANDMARKS; k++) begin
            walks_done = walks_done & (walk_state[k] == WALK_DONE);
        end
    end

    assign output_load = (phase == PHASE_OUTPUT) & (~face_valid | face_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase       <= PHASE_IDLE;
            face_cursor <= 4'd0;
            end_valid   <= 1'b0;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    face_cursor <= 4'd0;
                    if (detect_done) begin
                        phase <= PHASE_SCAN;
                    end
                end
                PHASE_SCAN: begin
                    if (scan_finished) begin
                        phase <= (face_count == 5'd0) ? PHASE_END : PHASE_INIT;
                    end
                end
                PHASE_INIT: begin
                    phase <= PHASE_RUN;
                end
                PHASE_RUN: begin
                    if (walks_done) begin
                        phase <= PHASE_OUTPUT;
                    end
                end
                PHASE_OUTPUT: begin
                    if (output_load) begin
                        face_cursor <= face_cursor + 4'd1;
                        phase       <= (5'(face_cursor) + 5'd1 == face_count) ? PHASE_END : PHASE_INIT;
                    end
                end
                default: begin
                    if (end_valid && end_ready) begin
                        end_valid <= 1'b0;
                        phase     <= PHASE_IDLE;
                    end else if (!face_valid) begin
                        end_valid <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Compute the anchor a cycle before the node word arrives, to keep the adder off the node data path
    always_ff @(posedge clk) begin
        anchor_x <= 8'((12'(anchor_source_x) + 12'd8) >> 4);
        anchor_y <= 8'((12'(anchor_source_y) + 12'd8) >> 4);
    end

    // Pixel pair of the arriving node
    assign node_arrival      = ns_valid2 & (ns_kind2 == READ_NODE);
    assign node_arrival_walk = ns_tag2[2:0];

    assign fresh_ax = clamp_pixel(anchor_x, ns_data[4:0]);
    assign fresh_ay = clamp_pixel(anchor_y, ns_data[9:5]);
    assign fresh_bx = clamp_pixel(anchor_x, ns_data[14:10]);
    assign fresh_by = clamp_pixel(anchor_y, ns_data[19:15]);

    // A waiting walk gets the pixel port first, else the pair of the arriving node goes straight out
    assign pixel_load          = ~px_req | px_gnt;
    assign pixel_grant_waiting = pixel_load & pixel_request;
    assign pixel_grant_fresh   = pixel_load & ~pixel_request & node_arrival;
    assign pixel_push          = px_req & px_gnt;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            px_req <= 1'b0;
        end else if (pixel_load) begin
            px_req <= pixel_request | node_arrival;
        end
    end

    always_ff @(posedge clk) begin
        if (pixel_grant_waiting) begin
            px_ax   <= walk_ax[pixel_walk];
            px_ay   <= walk_ay[pixel_walk];
            px_bx   <= walk_bx[pixel_walk];
            px_by   <= walk_by[pixel_walk];
            px_walk <= pixel_walk;
        end else if (pixel_grant_fresh) begin
            px_ax   <= fresh_ax;
            px_ay   <= fresh_ay;
            px_bx   <= fresh_bx;
            px_by   <= fresh_by;
            px_walk <= node_arrival_walk;
        end
    end

    // Walks of the granted requests, in request order
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pixel_queue_count <= 3'd0;
        end else begin
            pixel_queue_count <= pixel_queue_count + 3'(pixel_push) - 3'(px_rsp_valid);
        end
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < LANDMARKS; q++) begin
            if (pixel_push && 3'(q) == pixel_queue_count - 3'(px_rsp_valid)) begin
                pixel_queue[q] <= px_walk;
            end else if (px_rsp_valid && q < LANDMARKS - 1) begin
                pixel_queue[q] <= pixel_queue[q + 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= px_rsp_valid;
        end
    end

    always_ff @(posedge clk) begin
        response_a    <= px_rsp_a;
        response_b    <= px_rsp_b;
        response_walk <= pixel_queue[0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            evaluations <= 13'd0;
        end else if (detect_done && phase == PHASE_IDLE) begin
            evaluations <= 13'd0;
        end else if (response_valid) begin
            evaluations <= evaluations + 13'd1;
        end
    end

    // Leaf store reads
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ls_rd     <= 1'b0;
            ls_valid1 <= 1'b0;
            ls_valid2 <= 1'b0;
        end else begin
            ls_rd     <= leaf_grant_waiting | leaf_grant_child;
            ls_valid1 <= ls_rd;
            ls_valid2 <= ls_valid1;
        end
    end

    always_ff @(posedge clk) begin
        if (leaf_grant_waiting) begin
            ls_addr  <= {walk_tree[leaf_walk], walk_node[leaf_walk][3:2]};
            ls_walk0 <= leaf_walk;
            ls_slot0 <= walk_node[leaf_walk][1:0];
        end else begin
            ls_addr  <= {response_tree, response_leaf[3:2]};
            ls_walk0 <= response_walk;
            ls_slot0 <= response_leaf[1:0];
        end
        ls_walk1    <= ls_walk0;
        ls_slot1    <= ls_slot0;
        ls_walk2    <= ls_walk1;
        ls_slot2    <= ls_slot1;
        leaf_base_x <= leaf_source_x;
        leaf_base_y <= leaf_source_y;
    end

    // Walk state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int k = 0; k < LANDMARKS; k++) begin
                walk_state[k] <= WALK_DONE;
            end
        end else begin
            for (int k = 0; k < LANDMARKS; k++) begin
                if (phase == PHASE_INIT) begin
                    walk_state[k] <= (rounds == 4'd0) ? WALK_DONE : WALK_NODE;
                end
                if (node_grant_waiting && node_walk == 3'(k)) begin
                    walk_state[k] <= WALK_NODE_WAIT;
                end
                if (node_arrival && node_arrival_walk == 3'(k)) begin
                    walk_state[k] <= pixel_grant_fresh ? WALK_PIXEL_WAIT : WALK_PIXEL;
                end
                if (pixel_grant_waiting && pixel_walk == 3'(k)) begin
                    walk_state[k] <= WALK_PIXEL_WAIT;
                end
                if (child_want && response_walk == 3'(k)) begin
                    walk_state[k] <= node_grant_child ? WALK_NODE_WAIT : WALK_NODE;
                end
                if (leaf_want && response_walk == 3'(k)) begin
                    walk_state[k] <= leaf_grant_child ? WALK_LEAF_WAIT : WALK_LEAF;
                end
                if (leaf_grant_waiting && leaf_walk == 3'(k)) begin
                    walk_state[k] <= WALK_LEAF_WAIT;
                end
                if (ls_valid2 && ls_walk2 == 3'(k)) begin
                    if (!root_want) begin
                        walk_state[k] <= WALK_DONE;
                    end else if (node_grant_root) begin
                        walk_state[k] <= WALK_NODE_WAIT;
                    end else begin
                        walk_state[k] <= WALK_NODE;
                    end
                end
            end
        end
    end

    // Tree position
    always_ff @(posedge clk) begin
        for (int k = 0; k < LANDMARKS; k++) begin
            if (phase == PHASE_INIT) begin
                walk_tree[k]  <= first_tree + 7'(k);
                walk_round[k] <= 4'd0;
                walk_node[k]  <= 4'd0;
                walk_depth[k] <= 2'd0;
            end
            if (response_valid && response_walk == 3'(k)) begin
                walk_depth[k] <= walk_depth[k] + 2'd1;
                walk_node[k]  <= response_last ? response_leaf : response_child;
            end
            if (ls_valid2 && ls_walk2 == 3'(k)) begin
                walk_round[k] <= leaf_round;
                walk_tree[k]  <= leaf_next_tree;
                walk_node[k]  <= 4'd0;
            end
        end
    end

    // Per-walk registers
    for (genvar k = 0; k < LANDMARKS; k++) begin : gen_walk
        logic        pixel_clock;
        logic        point_clock;
        logic [12:0] start_x;
        logic [12:0] start_y;
        logic [6:0]  ax;
        logic [6:0]  ay;
        logic [6:0]  bx;
        logic [6:0]  by;
        logic [8:0]  threshold;
        logic [10:0] x;
        logic [10:0] y;

        clock_gate u_pixel_gate (
            .clk         (clk),
            .enable      (node_arrival && node_arrival_walk == 3'(k)),
            .test_enable (scan_en),
            .gated_clk   (pixel_clock)
        );

        always_ff @(posedge pixel_clock) begin
            ax        <= fresh_ax;
            ay        <= fresh_ay;
            bx        <= fresh_bx;
            by        <= fresh_by;
            threshold <= ns_data[28:20];
        end

        assign walk_ax[k]        = ax;
        assign walk_ay[k]        = ay;
        assign walk_bx[k]        = bx;
        assign walk_by[k]        = by;
        assign walk_threshold[k] = threshold;

        assign start_x = {2'd0, face_x[face_cursor], 4'd0} + {1'b0, mean_x[k]};
        assign start_y = {2'd0, face_y[face_cursor], 4'd0} + {1'b0, mean_y[k]};

        clock_gate u_point_gate (
            .clk         (clk),
            .enable      ((phase == PHASE_INIT) || (ls_valid2 && ls_walk2 == 3'(k))),
            .test_enable (scan_en),
            .gated_clk   (point_clock)
        );

        always_ff @(posedge point_clock) begin
            if (phase == PHASE_INIT) begin
                x <= limit_coordinate(start_x);
                y <= limit_coordinate(start_y);
            end else begin
                x <= leaf_new_x;
                y <= leaf_new_y;
            end
        end

        assign walk_x[k] = x;
        assign walk_y[k] = y;
    end

    // Face output
    logic output_clock;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
        face_index <= face_cursor;
        face_wx    <= face_x[face_cursor];
        face_wy    <= face_y[face_cursor];
        for (int k = 0; k < LANDMARKS; k++) begin
            face_lx[12 * k +: 12] <= {1'b0, walk_x[k]};
            face_ly[12 * k +: 12] <= {1'b0, walk_y[k]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            face_valid <= 1'b0;
        end else if (output_load) begin
            face_valid <= 1'b1;
        end else if (face_ready) begin
            face_valid <= 1'b0;
        end
    end

    // Tile summary
    assign end_faces     = face_count;
    assign end_dropped   = dropped;
    assign end_survivors = survivors;
    assign end_lm_evals  = {11'd0, evaluations};

endmodule
