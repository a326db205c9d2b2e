// Window sequencer. Detection runs stage-major over the whole tile: for each
// stage the survivor bitmap is walked (stage 0 takes every window), windows
// go to the lanes in turn, and the trees of the stage stream through the two
// node file buffers, each reloaded once no slot holds the tree position it
// carries. Window sums come back from the lanes, are compared with the stage
// threshold and written into the bitmap a bit at a time. A stage starts only
// after every write of the one before, and after the last stage the node and
// leaf store ports pass to the landmark unit.
module window_seq #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // job
    input  logic                   start,
    output logic                   detect_done,
    output logic                   landmark_owner,
    output logic [23:0]            eval_count,

    // node store
    output logic                   store_read,
    output logic                   store_write,
    output logic [9:0]             store_addr,
    output logic [5:0]             store_bit,
    output logic                   store_value,
    input  logic [63:0]            store_data,

    // leaf store
    output logic                   leaf_read,
    output logic [8:0]             leaf_addr,

    // node file loading
    output logic [1:0]             node_write,
    output logic [3:0]             node_write_index,
    output logic [1:0]             leaf_write,
    output logic [1:0]             leaf_write_index,

    // lane control
    output logic                   stage_start,
    output logic [1:0]             buffer_loaded,
    output logic [1:0][1:0]        buffer_tag,
    output logic [1:0]             buffer_last,
    output logic [1:0]             oldest_tag,
    input  logic [LANES-1:0]       hold_oldest,
    input  logic [LANES-1:0]       lane_busy,
    input  logic [LANES-1:0]       lane_idle,

    // windows
    output logic [LANES-1:0]       window_valid,
    output logic [LANES-1:0][6:0]  window_x,
    output logic [LANES-1:0][6:0]  window_y,
    output logic [LANES-1:0]       window_done,
    input  logic [LANES-1:0]       window_take,

    // results
    input  logic [LANES-1:0]       result_valid,
    input  logic [LANES-1:0][6:0]  result_x,
    input  logic [LANES-1:0][6:0]  result_y,
    input  logic [LANES-1:0][15:0] result_sum,
    output logic [LANES-1:0]       result_take
);

    localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
    localparam logic [9:0] BITMAP_BASE = 10'd838;
    localparam logic [7:0] BITMAP_WORDS = 8'd186;
    localparam logic [6:0] LAST_POSITION = 7'd108;

    typedef enum logic [2:0] {
        IDLE,
        READ_HEADER,
        WAIT_HEADER,
        READ_STAGE,
        WAIT_STAGE,
        RUN,
        FINISH
    } state_t;

    state_t                        state;
    logic [3:0]                    stage_count;
    logic [3:0]                    stage_index;
    logic [15:0]                   threshold;
    logic [7:0]                    first_tree;
    logic [7:0]                    tree_count;

    // read pipelines
    logic                          pipe1_control;
    logic                          pipe1_node;
    logic                          pipe1_word;
    logic [3:0]                    pipe1_index;
    logic                          pipe1_buffer;
    logic                          pipe1_last_word;
    logic                          pipe2_control;
    logic                          pipe2_node;
    logic                          pipe2_word;
    logic [3:0]                    pipe2_index;
    logic                          pipe2_buffer;
    logic                          pipe2_last_word;
    logic                          leaf1_valid;
    logic [1:0]                    leaf1_index;
    logic                          leaf1_buffer;
    logic                          leaf2_valid;
    logic [1:0]                    leaf2_index;
    logic                          leaf2_buffer;

    // loader
    logic                          load_active;
    logic                          load_buffer;
    logic [6:0]                    load_tree;
    logic [3:0]                    load_node_count;
    logic [2:0]                    load_leaf_count;
    logic [1:0]                    next_tag;
    logic [7:0]                    next_tree_index;
    logic [1:0]                    buffer_used;

    // walker
    logic [6:0]                    walk_x;
    logic [6:0]                    walk_y;
    logic                          walk_finished;
    logic [7:0]                    word_index;
    logic [1:0]                    words_in_flight;
    logic                          head_valid;
    logic [63:0]                   head_word;
    logic                          next_valid;
    logic [63:0]                   next_word;
    logic [6:0]                    base_x;
    logic [6:0]                    base_y;
    logic                          head_clock;
    logic                          next_clock;
    logic [LANE_BITS-1:0]          window_pointer;
    logic                          candidate_valid;
    logic [6:0]                    candidate_base_x;
    logic [6:0]                    candidate_base_y;
    logic [5:0]                    candidate_bit;

    // lane queues
    logic [LANES-1:0][1:0]         queue_count;
    logic [LANES-1:0][1:0][6:0]    queue_x;
    logic [LANES-1:0][1:0][6:0]    queue_y;

    // write-back
    logic [LANE_BITS-1:0]          result_pointer;
    logic                          back_valid;
    logic [6:0]                    back_x;
    logic [6:0]                    back_y;
    logic [15:0]                   back_sum;
    logic [2:0]                    write_count;
    logic [1:0]                    write_head;
    logic [1:0]                    write_tail;
    logic [3:0][9:0]               write_address;
    logic [3:0][5:0]               write_bit;
    logic [3:0]                    write_value;

    // combinational
    logic                          running;
    logic                          zero_stage;
    logic                          control_read;
    logic                          load_start;
    logic                          load_node_read;
    logic                          load_leaf_read;
    logic                          load_complete;
    logic                          release_oldest;
    logic                          write_request;
    logic                          walk_read;
    logic                          walk_issue;
    logic                          walk_done;
    logic                          stage_finished;
    logic                          source_valid;
    logic [6:0]                    source_x;
    logic [6:0]                    source_y;
    logic [5:0]                    source_bit;
    logic [6:0]                    candidate_x;
    logic [6:0]                    candidate_y;
    logic                          source_take;
    logic [5:0]                    first_bit;
    logic [63:0]                   first_mask;
    logic [7:0]                    candidate_offset;
    logic [63:0]                   remaining;
    logic                          head_pop;
    logic                          head_from_next;
    logic                          head_from_data;
    logic                          head_enable;
    logic                          next_enable;
    logic [63:0]                   arriving_word;
    logic [7:0]                    stepped_x;
    logic [LANES-1:0]              queue_space;
    logic [LANES-1:0]              queue_empty;
    logic                          dispense;
    logic [LANE_BITS-1:0]          window_target;
    logic                          window_found;
    logic [LANE_BITS-1:0]          result_choice;
    logic                          result_found;
    logic                          take;
    logic [13:0]                   back_index;
    logic                          back_pass;

    always_comb begin
        running = state == RUN;
        zero_stage = stage_index == 4'd0;
    end

    // node store port
    // Tree loads go first, because the lanes wait on them. Bitmap writes go
    // before bitmap reads, so that results do not back up into the lanes.
    always_comb begin
        control_read = (state == READ_HEADER) || (state == READ_STAGE);
        load_node_read = load_active && (load_node_count != 4'd15);
        load_leaf_read = load_active && (load_leaf_count != 3'd4);
        write_request = write_count != 3'd0;
        walk_read = running && !stage_start && !zero_stage && (word_index != BITMAP_WORDS)
                    && ((3'(head_valid) + 3'(next_valid) + 3'(words_in_flight)) < 3'd2);
        walk_issue = walk_read && !control_read && !load_node_read && !write_request;

        store_read = 1'b0;
        store_write = 1'b0;
        store_addr = '0;
        store_bit = write_bit[write_head];
        store_value = write_value[write_head];
        if (control_read) begin
            store_read = 1'b1;
            store_addr = (state == READ_HEADER) ? 10'd0 : 10'd4 + 10'(stage_index);
        end else if (load_node_read) begin
            store_read = 1'b1;
            store_addr = 10'd64 + {load_tree[5:0], load_node_count};
        end else if (write_request) begin
            store_write = 1'b1;
            store_addr = write_address[write_head];
        end else if (walk_read) begin
            store_read = 1'b1;
            store_addr = BITMAP_BASE + 10'(word_index);
        end

        leaf_read = load_leaf_read;
        leaf_addr = {load_tree[6:0], load_leaf_count[1:0]};
    end

    // read pipelines, data two cycles after the request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pipe1_control <= 1'b0;
            pipe1_node <= 1'b0;
            pipe1_word <= 1'b0;
            pipe2_control <= 1'b0;
            pipe2_node <= 1'b0;
            pipe2_word <= 1'b0;
            leaf1_valid <= 1'b0;
            leaf2_valid <= 1'b0;
        end else begin
            pipe1_control <= control_read;
            pipe1_node <= !control_read && load_node_read;
            pipe1_word <= walk_issue;
            pipe2_control <= pipe1_control;
            pipe2_node <= pipe1_node;
            pipe2_word <= pipe1_word;
            leaf1_valid <= load_leaf_read;
            leaf2_valid <= leaf1_valid;
        end
    end

    always_ff @(posedge clk) begin
        pipe1_index <= load_node_count;
        pipe1_buffer <= load_buffer;
        pipe1_last_word <= word_index == BITMAP_WORDS - 8'd1;
        pipe2_index <= pipe1_index;
        pipe2_buffer <= pipe1_buffer;
        pipe2_last_word <= pipe1_last_word;
        leaf1_index <= load_leaf_count[1:0];
        leaf1_buffer <= load_buffer;
        leaf2_index <= leaf1_index;
        leaf2_buffer <= leaf1_buffer;
    end

    always_comb begin
        node_write[0] = pipe2_node && !pipe2_buffer;
        node_write[1] = pipe2_node && pipe2_buffer;
        node_write_index = pipe2_index;
        leaf_write[0] = leaf2_valid && !leaf2_buffer;
        leaf_write[1] = leaf2_valid && leaf2_buffer;
        leaf_write_index = leaf2_index;
    end

    // job and stage control
    always_comb begin
        stage_finished = running && !stage_start && walk_done && (queue_count == '0) && (lane_idle == '1)
                         && !back_valid && !write_request && !load_active
                         && !pipe1_node && !pipe2_node && !leaf1_valid && !leaf2_valid;
        detect_done = state == FINISH;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            stage_start <= 1'b0;
            landmark_owner <= 1'b0;
        end else begin
            stage_start <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= READ_HEADER;
                        landmark_owner <= 1'b0;
                    end
                end
                READ_HEADER: begin
                    state <= WAIT_HEADER;
                end
                WAIT_HEADER: begin
                    if (pipe2_control) begin
                        state <= (store_data[3:0] == 4'd0) ? FINISH : READ_STAGE;
                    end
                end
                READ_STAGE: begin
                    state <= WAIT_STAGE;
                end
                WAIT_STAGE: begin
                    if (pipe2_control) begin
                        state <= RUN;
                        stage_start <= 1'b1;
                    end
                end
                RUN: begin
                    if (stage_finished) begin
                        state <= (stage_index == stage_count - 4'd1) ? FINISH : READ_STAGE;
                    end
                end
                FINISH: begin
                    state <= IDLE;
                    landmark_owner <= 1'b1;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if ((state == WAIT_HEADER) && pipe2_control) begin
            stage_count <= store_data[3:0];
            stage_index <= 4'd0;
        end else if (running && stage_finished) begin
            stage_index <= stage_index + 4'd1;
        end
        if ((state == WAIT_STAGE) && pipe2_control) begin
            threshold <= store_data[15:0];
            first_tree <= store_data[23:16];
            tree_count <= store_data[31:24];
        end
    end

    // tree loading
    always_comb begin
        load_start = running && !stage_start && !load_active && !buffer_used[next_tag[0]];
        load_complete = load_active && (load_node_count == 4'd15) && (load_leaf_count == 3'd4)
                        && !pipe1_node && !pipe2_node && !leaf1_valid && !leaf2_valid;
        release_oldest = running && buffer_loaded[oldest_tag[0]] && (buffer_tag[oldest_tag[0]] == oldest_tag)
                         && (hold_oldest == '0) && (lane_busy != '0);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_active <= 1'b0;
            buffer_used <= 2'b00;
            buffer_loaded <= 2'b00;
        end else if (stage_start) begin
            load_active <= 1'b0;
            buffer_used <= 2'b00;
            buffer_loaded <= 2'b00;
        end else begin
            if (load_start) begin
                load_active <= 1'b1;
                buffer_used[next_tag[0]] <= 1'b1;
            end else if (load_complete) begin
                load_active <= 1'b0;
                buffer_loaded[load_buffer] <= 1'b1;
            end
            if (release_oldest) begin
                buffer_used[oldest_tag[0]] <= 1'b0;
                buffer_loaded[oldest_tag[0]] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage_start) begin
            next_tag <= 2'd0;
            next_tree_index <= 8'd0;
            oldest_tag <= 2'd0;
        end else begin
            if (load_start) begin
                next_tag <= next_tag + 2'd1;
                next_tree_index <= (next_tree_index == tree_count - 8'd1) ? 8'd0 : next_tree_index + 8'd1;
                buffer_tag[next_tag[0]] <= next_tag;
                buffer_last[next_tag[0]] <= next_tree_index == tree_count - 8'd1;
            end
            if (release_oldest) begin
                oldest_tag <= oldest_tag + 2'd1;
            end
        end
        if (load_start) begin
            load_buffer <= next_tag[0];
            load_tree <= 7'(first_tree + next_tree_index);
            load_node_count <= 4'd0;
            load_leaf_count <= 3'd0;
        end else begin
            if (load_node_read && !control_read) begin
                load_node_count <= load_node_count + 4'd1;
            end
            if (load_leaf_read) begin
                load_leaf_count <= load_leaf_count + 3'd1;
            end
        end
    end

    // bitmap walk, lowest set bit first
    always_comb begin
        first_bit = '0;
        for (int i = 63; i >= 0; i--) begin
            if (head_word[i]) begin
                first_bit = 6'(i);
            end
        end
        first_mask = head_word & ~(head_word - 64'd1);

        if (zero_stage) begin
            source_valid = !walk_finished;
            source_x = walk_x;
            source_y = walk_y;
            source_bit = 6'd0;
        end else begin
            source_valid = head_valid && (head_word != '0);
            source_x = base_x;
            source_y = base_y;
            source_bit = first_bit;
        end
        source_take = running && !stage_start && source_valid && (!candidate_valid || dispense);

        remaining = head_word & ~(source_take ? first_mask : 64'd0);
        head_pop = !zero_stage && head_valid && (head_word == '0);
        head_from_next = (!head_valid || head_pop) && next_valid;
        head_from_data = (!head_valid || head_pop) && !next_valid && pipe2_word;
        head_enable = head_from_next || head_from_data || (head_valid && source_take);
        next_enable = pipe2_word && !head_from_data;
        arriving_word = pipe2_last_word ? (store_data & 64'h0000_01FF_FFFF_FFFF) : store_data;
        stepped_x = {1'b0, base_x} + 8'd64;

        if (zero_stage) begin
            walk_done = walk_finished && !candidate_valid;
        end else begin
            walk_done = (word_index == BITMAP_WORDS) && (words_in_flight == 2'd0) && !head_valid && !next_valid
                        && !candidate_valid;
        end
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_enable),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    clock_gate u_next_gate (
        .clk         (clk),
        .enable      (next_enable),
        .test_enable (scan_en),
        .gated_clk   (next_clock)
    );

    always_ff @(posedge head_clock) begin
        if (head_from_next) begin
            head_word <= next_word;
        end else if (head_from_data) begin
            head_word <= arriving_word;
        end else begin
            head_word <= remaining;
        end
    end

    always_ff @(posedge next_clock) begin
        next_word <= arriving_word;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            next_valid <= 1'b0;
            words_in_flight <= 2'd0;
            walk_finished <= 1'b1;
            word_index <= BITMAP_WORDS;
        end else if (stage_start) begin
            head_valid <= 1'b0;
            next_valid <= 1'b0;
            words_in_flight <= 2'd0;
            walk_finished <= 1'b0;
            word_index <= 8'd0;
        end else begin
            if (head_from_next || head_from_data) begin
                head_valid <= 1'b1;
            end else if (head_pop) begin
                head_valid <= 1'b0;
            end
            if (next_enable) begin
                next_valid <= 1'b1;
            end else if (head_from_next) begin
                next_valid <= 1'b0;
            end
            if (walk_issue) begin
                word_index <= word_index + 8'd1;
                words_in_flight <= words_in_flight + 2'd1 - 2'(pipe2_word);
            end else begin
                words_in_flight <= words_in_flight - 2'(pipe2_word);
            end
            if (zero_stage && source_take && (walk_x == LAST_POSITION) && (walk_y == LAST_POSITION)) begin
                walk_finished <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage_start) begin
            walk_x <= 7'd0;
            walk_y <= 7'd0;
            base_x <= 7'd0;
            base_y <= 7'd0;
        end else begin
            if (zero_stage && source_take) begin
                if (walk_x == LAST_POSITION) begin
                    walk_x <= 7'd0;
                    walk_y <= walk_y + 7'd1;
                end else begin
                    walk_x <= walk_x + 7'd1;
                end
            end
            if (head_pop) begin
                if (stepped_x > 8'(LAST_POSITION)) begin
                    base_x <= 7'(stepped_x - 8'd109);
                    base_y <= base_y + 7'd1;
                end else begin
                    base_x <= stepped_x[6:0];
                end
            end
        end
    end

    // next window, one register ahead of the lane queues
    // The register holds the word's first position and the bit, and the sum
    // is taken on the way to the lane queues.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
        end else if (stage_start) begin
            candidate_valid <= 1'b0;
        end else if (source_take) begin
            candidate_valid <= 1'b1;
        end else if (dispense) begin
            candidate_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (source_take) begin
            candidate_base_x <= source_x;
            candidate_base_y <= source_y;
            candidate_bit <= source_bit;
        end
    end

    always_comb begin
        candidate_offset = {1'b0, candidate_base_x} + {2'b00, candidate_bit};
        if (candidate_offset > 8'(LAST_POSITION)) begin
            candidate_x = 7'(candidate_offset - 8'd109);
            candidate_y = candidate_base_y + 7'd1;
        end else begin
            candidate_x = candidate_offset[6:0];
            candidate_y = candidate_base_y;
        end
    end

    // windows to the lanes in turn, skipping full queues
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            queue_space[l] = queue_count[l] != 2'd2;
            queue_empty[l] = queue_count[l] == 2'd0;
            window_valid[l] = !queue_empty[l];
            window_x[l] = queue_x[l][0];
            window_y[l] = queue_y[l][0];
            window_done[l] = walk_done && queue_empty[l];
        end
        window_target = '0;
        window_found = 1'b0;
        for (int l = LANES - 1; l >= 0; l--) begin
            if (queue_space[l]) begin
                window_target = LANE_BITS'(l);
                window_found = 1'b1;
            end
        end
        for (int l = LANES - 1; l >= 0; l--) begin
            if (queue_space[l] && (l >= int'(window_pointer))) begin
                window_target = LANE_BITS'(l);
            end
        end
        dispense = running && !stage_start && candidate_valid && window_found;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= '0;
            window_pointer <= '0;
        end else if (stage_start) begin
            queue_count <= '0;
            window_pointer <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                if (dispense && (window_target == LANE_BITS'(l)) && !(window_valid[l] && window_take[l])) begin
                    queue_count[l] <= queue_count[l] + 2'd1;
                end else if (!(dispense && (window_target == LANE_BITS'(l))) && window_valid[l] && window_take[l]) begin
                    queue_count[l] <= queue_count[l] - 2'd1;
                end
            end
            if (dispense) begin
                window_pointer <= (int'(window_target) == LANES - 1) ? '0 : window_target + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (window_valid[l] && window_take[l]) begin
                queue_x[l][0] <= queue_x[l][1];
                queue_y[l][0] <= queue_y[l][1];
            end
            if (dispense && (window_target == LANE_BITS'(l))) begin
                if ((queue_count[l] == 2'd0) || ((queue_count[l] == 2'd1) && window_take[l])) begin
                    queue_x[l][0] <= candidate_x;
                    queue_y[l][0] <= candidate_y;
                end else begin
                    queue_x[l][1] <= candidate_x;
                    queue_y[l][1] <= candidate_y;
                end
            end
        end
    end

    // detector node evaluations, four per tree for every window handed out
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            eval_count <= '0;
        end else if ((state == IDLE) && start) begin
            eval_count <= '0;
        end else if (dispense) begin
            eval_count <= eval_count + {14'd0, tree_count, 2'b00};
        end
    end

    // results from the lanes in turn
    always_comb begin
        take = (3'(write_count) + 3'(back_valid)) < 3'd4;
        result_choice = '0;
        result_found = 1'b0;
        for (int l = LANES - 1; l >= 0; l--) begin
            if (result_valid[l]) begin
                result_choice = LANE_BITS'(l);
                result_found = 1'b1;
            end
        end
        for (int l = LANES - 1; l >= 0; l--) begin
            if (result_valid[l] && (l >= int'(result_pointer))) begin
                result_choice = LANE_BITS'(l);
            end
        end
        for (int l = 0; l < LANES; l++) begin
            result_take[l] = take && result_found && (result_choice == LANE_BITS'(l));
        end
        back_index = 14'(back_y) * 14'd109 + 14'(back_x);
        back_pass = $signed(back_sum) >= $signed(threshold);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            back_valid <= 1'b0;
            result_pointer <= '0;
        end else begin
            back_valid <= take && result_found;
            if (take && result_found) begin
                result_pointer <= (int'(result_choice) == LANES - 1) ? '0 : result_choice + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (result_choice == LANE_BITS'(l)) begin
                back_x <= result_x[l];
                back_y <= result_y[l];
                back_sum <= result_sum[l];
            end
        end
    end

    // bitmap write queue
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_count <= 3'd0;
            write_head <= 2'd0;
            write_tail <= 2'd0;
        end else begin
            if (back_valid) begin
                write_tail <= write_tail + 2'd1;
            end
            if (store_write) begin
                write_head <= write_head + 2'd1;
            end
            if (back_valid && !store_write) begin
                write_count <= write_count + 3'd1;
            end else if (!back_valid && store_write) begin
                write_count <= write_count - 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (back_valid) begin
            write_address[write_tail] <= BITMAP_BASE + 10'(back_index[13:6]);
            write_bit[write_tail] <= back_index[5:0];
            write_value[write_tail] <= back_pass;
        end
    end

endmodule
