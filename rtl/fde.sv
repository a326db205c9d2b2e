// Alchiba-FDE top: face detection and landmark engine, one copy of the column
module fde #(
    parameter int LANES = 3
) (
    input  logic        clk,
    input  logic        rst_n,
    output logic        rst_n_out,
    input  logic [63:0] dl_in_data,
    input  logic [1:0]  dl_in_type,
    input  logic        dl_in_valid,
    output logic        dl_in_credit,
    output logic [63:0] dl_out_data,
    output logic [1:0]  dl_out_type,
    output logic        dl_out_valid,
    input  logic        dl_out_credit,
    output logic [31:0] ul_out_data,
    output logic        ul_out_valid,
    input  logic        ul_out_credit,
    input  logic [31:0] ul_in_data,
    input  logic        ul_in_valid,
    output logic        ul_in_credit,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic        scan_en,
    input  logic        bist_en,
    output logic        bist_done,
    output logic [7:0]  bist_fail,
    input  logic [1:0]  copy_id
);

    // reset
    logic                        rst_n_int;

    // down-link head
    logic                        head_valid;
    logic [1:0]                  head_type;
    logic [63:0]                 head_data;
    logic                        head_forward;
    logic                        head_pop;

    // job
    logic                        copy_busy;
    logic                        load_valid;
    logic [1:0]                  load_target;
    logic [10:0]                 load_addr;
    logic [63:0]                 load_data;
    logic                        start_valid;
    logic [7:0]                  job_frame;
    logic [9:0]                  job_x;
    logic [9:0]                  job_y;
    logic [2:0]                  job_level;
    logic [15:0]                 drop_count;
    logic [2:0]                  drop_cause;
    logic                        drop_taken;
    logic                        tile_done;

    // BIST
    logic                        bist_active;
    logic                        bist_start;
    logic                        bist_mode;
    logic                        bist_quiet;
    logic                        bist_men;
    logic                        bist_wen;
    logic                        bist_ren;
    logic [8:0]                  bist_addr;
    logic                        bist_data;
    logic                        bist_men64;
    logic                        bist_wen64;
    logic                        bist_ren64;
    logic [7:0]                  bist_error;

    // tile banks
    logic [3:0]                  bank_read;
    logic [3:0][8:0]             bank_addr;
    logic [3:0][63:0]            bank_data;

    // node and leaf stores
    logic                        store_read;
    logic                        store_write;
    logic [9:0]                  store_addr;
    logic [5:0]                  store_bit;
    logic                        store_value;
    logic [63:0]                 store_data;
    logic                        leaf_read;
    logic [8:0]                  leaf_addr;
    logic [63:0]                 leaf_data;
    logic                        landmark_owner;

    // node file
    logic [1:0]                  node_write;
    logic [3:0]                  node_write_index;
    logic [1:0]                  leaf_write;
    logic [1:0]                  leaf_write_index;
    logic [LANES-1:0]            node_buffer;
    logic [LANES-1:0][3:0]       node_index;
    logic [LANES-1:0][35:0]      node_word;
    logic [LANES-1:0]            leaf_buffer;
    logic [LANES-1:0][3:0]       leaf_index;
    logic [LANES-1:0][15:0]      leaf_score;

    // sequencer and lanes
    logic                        detect_done;
    logic [23:0]                 eval_count;
    logic                        stage_start;
    logic [1:0]                  buffer_loaded;
    logic [1:0][1:0]             buffer_tag;
    logic [1:0]                  buffer_last;
    logic [1:0]                  oldest_tag;
    logic [LANES-1:0]            hold_oldest;
    logic [LANES-1:0]            lane_busy;
    logic [LANES-1:0]            lane_idle;
    logic [LANES-1:0]            window_valid;
    logic [LANES-1:0][6:0]       window_x;
    logic [LANES-1:0][6:0]       window_y;
    logic [LANES-1:0]            window_done;
    logic [LANES-1:0]            window_take;
    logic [LANES-1:0]            result_valid;
    logic [LANES-1:0][6:0]       result_x;
    logic [LANES-1:0][6:0]       result_y;
    logic [LANES-1:0][15:0]      result_sum;
    logic [LANES-1:0]            result_take;

    // lane requests
    logic [LANES-1:0]            new_valid;
    logic [LANES-1:0][10:0]      new_a_word;
    logic [LANES-1:0][10:0]      new_b_word;
    logic [LANES-1:0][4:0]       new_a_select;
    logic [LANES-1:0][4:0]       new_b_select;
    logic [LANES-1:0]            new_a_grant;
    logic [LANES-1:0]            new_b_grant;
    logic [LANES-1:0][3:0]       replay_valid;
    logic [LANES-1:0][3:0][10:0] replay_word;
    logic [LANES-1:0][3:0][4:0]  replay_select;
    logic [LANES-1:0][3:0]       replay_grant;
    logic [LANES-1:0][1:0]       entry_new;
    logic [LANES-1:0][7:0]       new_a_pixel;
    logic [LANES-1:0][7:0]       new_b_pixel;
    logic [LANES-1:0][3:0][7:0]  replay_pixel;

    // landmark unit
    logic                        ns_rd;
    logic [9:0]                  ns_addr;
    logic                        ls_rd;
    logic [8:0]                  ls_addr;
    logic                        px_req;
    logic [6:0]                  px_ax;
    logic [6:0]                  px_ay;
    logic [6:0]                  px_bx;
    logic [6:0]                  px_by;
    logic                        px_gnt;
    logic                        landmark_a_grant;
    logic                        px_rsp_valid;
    logic [7:0]                  px_rsp_a;
    logic [7:0]                  px_rsp_b;
    logic                        face_valid;
    logic                        face_ready;
    logic [3:0]                  face_index;
    logic [6:0]                  face_wx;
    logic [6:0]                  face_wy;
    logic [59:0]                 face_lx;
    logic [59:0]                 face_ly;
    logic                        end_valid;
    logic                        end_ready;
    logic [4:0]                  end_faces;
    logic [7:0]                  end_dropped;
    logic [13:0]                 end_survivors;
    logic [23:0]                 end_lm_evals;

    // records
    logic                        rec_valid;
    logic                        rec_ready;
    logic [3:0]                  rec_track;
    logic                        rec_new;
    logic [7:0]                  rec_hits;
    logic [8:0]                  rec_motion;
    logic [10:0]                 rec_cx;
    logic [10:0]                 rec_cy;
    logic [3:0]                  rec_index;
    logic [6:0]                  rec_wx;
    logic [6:0]                  rec_wy;
    logic [59:0]                 rec_lx;
    logic [59:0]                 rec_ly;
    logic                        rec_end_valid;
    logic                        rec_end_ready;
    logic [4:0]                  rec_end_faces;
    logic [7:0]                  rec_end_dropped;
    logic [13:0]                 rec_end_survivors;
    logic [23:0]                 rec_end_lm_evals;
    logic                        own_valid;
    logic [31:0]                 own_data;
    logic                        own_ready;

    // scan chains are stitched in the layout flow
    assign scan_out = 8'd0;

    reset_ctrl u_reset_ctrl (
        .clk       (clk),
        .rst_n_pin (rst_n),
        .scan_en   (scan_en),
        .rst_n_int (rst_n_int),
        .rst_n_out (rst_n_out)
    );

    // links
    dl_link u_dl_link (
        .clk           (clk),
        .rst_n         (rst_n_int),
        .dl_in_data    (dl_in_data),
        .dl_in_type    (dl_in_type),
        .dl_in_valid   (dl_in_valid),
        .dl_in_credit  (dl_in_credit),
        .dl_out_data   (dl_out_data),
        .dl_out_type   (dl_out_type),
        .dl_out_valid  (dl_out_valid),
        .dl_out_credit (dl_out_credit),
        .head_valid    (head_valid),
        .head_type     (head_type),
        .head_data     (head_data),
        .head_forward  (head_forward),
        .head_pop      (head_pop)
    );

    packet_decoder u_packet_decoder (
        .clk          (clk),
        .rst_n        (rst_n_int),
        .copy_id      (copy_id),
        .head_valid   (head_valid),
        .head_type    (head_type),
        .head_data    (head_data),
        .head_pop     (head_pop),
        .head_forward (head_forward),
        .bist_active  (bist_active),
        .tile_done    (tile_done),
        .copy_busy    (copy_busy),
        .load_valid   (load_valid),
        .load_target  (load_target),
        .load_addr    (load_addr),
        .load_data    (load_data),
        .start_valid  (start_valid),
        .job_frame    (job_frame),
        .job_x        (job_x),
        .job_y        (job_y),
        .job_level    (job_level),
        .drop_count   (drop_count),
        .drop_cause   (drop_cause),
        .drop_taken   (drop_taken)
    );

    ul_link u_ul_link (
        .clk           (clk),
        .rst_n         (rst_n_int),
        .ul_in_data    (ul_in_data),
        .ul_in_valid   (ul_in_valid),
        .ul_in_credit  (ul_in_credit),
        .ul_out_data   (ul_out_data),
        .ul_out_valid  (ul_out_valid),
        .ul_out_credit (ul_out_credit),
        .own_valid     (own_valid),
        .own_data      (own_data),
        .own_ready     (own_ready)
    );

    // memory test
    mbist u_mbist (
        .clk         (clk),
        .rst_n       (rst_n_int),
        .bist_en     (bist_en),
        .copy_busy   (copy_busy),
        .bist_active (bist_active),
        .bist_start  (bist_start),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail),
        .bist_mode   (bist_mode),
        .bist_quiet  (bist_quiet),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_men64  (bist_men64),
        .bist_wen64  (bist_wen64),
        .bist_ren64  (bist_ren64),
        .bist_error  (bist_error)
    );

    // stores
    tile_store u_tile_store (
        .clk        (clk),
        .load_write (load_valid && (load_target == 2'd0)),
        .load_addr  (load_addr),
        .load_data  (load_data),
        .bank_read  (bank_read),
        .bank_addr  (bank_addr),
        .bank_data  (bank_data),
        .bist_mode  (bist_mode),
        .bist_quiet (bist_quiet),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_error (bist_error[3:0])
    );

    node_store u_node_store (
        .clk            (clk),
        .load_write     (load_valid && (load_target == 2'd1)),
        .load_addr      (load_addr[9:0]),
        .load_data      (load_data),
        .seq_read       (store_read),
        .seq_write      (store_write),
        .seq_addr       (store_addr),
        .seq_bit        (store_bit),
        .seq_value      (store_value),
        .landmark_owner (landmark_owner),
        .landmark_read  (ns_rd),
        .landmark_addr  (ns_addr),
        .read_data      (store_data),
        .bist_mode      (bist_mode),
        .bist_quiet     (bist_quiet),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_error     (bist_error[5:4])
    );

    leaf_store u_leaf_store (
        .clk            (clk),
        .load_write     (load_valid && (load_target == 2'd2)),
        .load_addr      (load_addr[8:0]),
        .load_data      (load_data),
        .seq_read       (leaf_read),
        .seq_addr       (leaf_addr),
        .landmark_owner (landmark_owner),
        .landmark_read  (ls_rd),
        .landmark_addr  (ls_addr),
        .read_data      (leaf_data),
        .bist_mode      (bist_mode),
        .bist_quiet     (bist_quiet),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_error     (bist_error[6])
    );

    // detection
    window_seq #(
        .LANES (LANES)
    ) u_window_seq (
        .clk              (clk),
        .rst_n            (rst_n_int),
        .scan_en          (scan_en),
        .start            (start_valid),
        .detect_done      (detect_done),
        .landmark_owner   (landmark_owner),
        .eval_count       (eval_count),
        .store_read       (store_read),
        .store_write      (store_write),
        .store_addr       (store_addr),
        .store_bit        (store_bit),
        .store_value      (store_value),
        .store_data       (store_data),
        .leaf_read        (leaf_read),
        .leaf_addr        (leaf_addr),
        .node_write       (node_write),
        .node_write_index (node_write_index),
        .leaf_write       (leaf_write),
        .leaf_write_index (leaf_write_index),
        .stage_start      (stage_start),
        .buffer_loaded    (buffer_loaded),
        .buffer_tag       (buffer_tag),
        .buffer_last      (buffer_last),
        .oldest_tag       (oldest_tag),
        .hold_oldest      (hold_oldest),
        .lane_busy        (lane_busy),
        .lane_idle        (lane_idle),
        .window_valid     (window_valid),
        .window_x         (window_x),
        .window_y         (window_y),
        .window_done      (window_done),
        .window_take      (window_take),
        .result_valid     (result_valid),
        .result_x         (result_x),
        .result_y         (result_y),
        .result_sum       (result_sum),
        .result_take      (result_take)
    );

    node_file #(
        .LANES (LANES)
    ) u_node_file (
        .clk              (clk),
        .scan_en          (scan_en),
        .node_write       (node_write),
        .node_write_index (node_write_index),
        .node_write_data  (store_data[35:0]),
        .leaf_write       (leaf_write),
        .leaf_write_index (leaf_write_index),
        .leaf_write_data  (leaf_data),
        .node_buffer      (node_buffer),
        .node_index       (node_index),
        .node_word        (node_word),
        .leaf_buffer      (leaf_buffer),
        .leaf_index       (leaf_index),
        .leaf_score       (leaf_score)
    );

    for (genvar i = 0; i < LANES; i++) begin : gen_lane
        tree_lane u_tree_lane (
            .clk           (clk),
            .rst_n         (rst_n_int),
            .scan_en       (scan_en),
            .stage_start   (stage_start),
            .buffer_loaded (buffer_loaded),
            .buffer_tag    (buffer_tag),
            .buffer_last   (buffer_last),
            .oldest_tag    (oldest_tag),
            .hold_oldest   (hold_oldest[i]),
            .lane_busy     (lane_busy[i]),
            .lane_idle     (lane_idle[i]),
            .window_valid  (window_valid[i]),
            .window_x      (window_x[i]),
            .window_y      (window_y[i]),
            .window_done   (window_done[i]),
            .window_take   (window_take[i]),
            .node_buffer   (node_buffer[i]),
            .node_index    (node_index[i]),
            .node_word     (node_word[i]),
            .leaf_buffer   (leaf_buffer[i]),
            .leaf_index    (leaf_index[i]),
            .leaf_score    (leaf_score[i]),
            .new_valid     (new_valid[i]),
            .new_a_word    (new_a_word[i]),
            .new_b_word    (new_b_word[i]),
            .new_a_select  (new_a_select[i]),
            .new_b_select  (new_b_select[i]),
            .new_a_grant   (new_a_grant[i]),
            .new_b_grant   (new_b_grant[i]),
            .replay_valid  (replay_valid[i]),
            .replay_word   (replay_word[i]),
            .replay_select (replay_select[i]),
            .replay_grant  (replay_grant[i]),
            .entry_new     (entry_new[i]),
            .new_a_pixel   (new_a_pixel[i]),
            .new_b_pixel   (new_b_pixel[i]),
            .replay_pixel  (replay_pixel[i]),
            .result_valid  (result_valid[i]),
            .result_x      (result_x[i]),
            .result_y      (result_y[i]),
            .result_sum    (result_sum[i]),
            .result_take   (result_take[i])
        );
    end

    bank_arbiter #(
        .LANES (LANES)
    ) u_bank_arbiter (
        .clk              (clk),
        .rst_n            (rst_n_int),
        .new_valid        (new_valid),
        .new_a_word       (new_a_word),
        .new_b_word       (new_b_word),
        .new_a_grant      (new_a_grant),
        .new_b_grant      (new_b_grant),
        .replay_valid     (replay_valid),
        .replay_word      (replay_word),
        .replay_grant     (replay_grant),
        .entry_new        (entry_new),
        .px_req           (px_req),
        .px_ax            (px_ax),
        .px_ay            (px_ay),
        .px_bx            (px_bx),
        .px_by            (px_by),
        .px_gnt           (px_gnt),
        .landmark_a_grant (landmark_a_grant),
        .bank_read        (bank_read),
        .bank_addr        (bank_addr)
    );

    pixel_xbar #(
        .LANES (LANES)
    ) u_pixel_xbar (
        .clk              (clk),
        .rst_n            (rst_n_int),
        .bank_data        (bank_data),
        .new_a_select     (new_a_select),
        .new_b_select     (new_b_select),
        .replay_select    (replay_select),
        .new_a_pixel      (new_a_pixel),
        .new_b_pixel      (new_b_pixel),
        .replay_pixel     (replay_pixel),
        .px_ax            (px_ax),
        .px_ay            (px_ay),
        .px_bx            (px_bx),
        .px_by            (px_by),
        .landmark_a_grant (landmark_a_grant),
        .px_gnt           (px_gnt),
        .px_rsp_valid     (px_rsp_valid),
        .px_rsp_a         (px_rsp_a),
        .px_rsp_b         (px_rsp_b)
    );

    // faces, tracks and records
    landmark_unit u_landmark_unit (
        .clk           (clk),
        .rst_n         (rst_n_int),
        .scan_en       (scan_en),
        .detect_done   (detect_done),
        .ns_rd         (ns_rd),
        .ns_addr       (ns_addr),
        .ns_data       (store_data),
        .ls_rd         (ls_rd),
        .ls_addr       (ls_addr),
        .ls_data       (leaf_data),
        .px_req        (px_req),
        .px_ax         (px_ax),
        .px_ay         (px_ay),
        .px_bx         (px_bx),
        .px_by         (px_by),
        .px_gnt        (px_gnt),
        .px_rsp_valid  (px_rsp_valid),
        .px_rsp_a      (px_rsp_a),
        .px_rsp_b      (px_rsp_b),
        .face_valid    (face_valid),
        .face_ready    (face_ready),
        .face_index    (face_index),
        .face_wx       (face_wx),
        .face_wy       (face_wy),
        .face_lx       (face_lx),
        .face_ly       (face_ly),
        .end_valid     (end_valid),
        .end_ready     (end_ready),
        .end_faces     (end_faces),
        .end_dropped   (end_dropped),
        .end_survivors (end_survivors),
        .end_lm_evals  (end_lm_evals)
    );

    track_table u_track_table (
        .clk               (clk),
        .rst_n             (rst_n_int),
        .scan_en           (scan_en),
        .clear             (bist_start),
        .job_frame         (job_frame),
        .job_x             (job_x),
        .job_y             (job_y),
        .job_level         (job_level),
        .face_valid        (face_valid),
        .face_ready        (face_ready),
        .face_index        (face_index),
        .face_wx           (face_wx),
        .face_wy           (face_wy),
        .face_lx           (face_lx),
        .face_ly           (face_ly),
        .end_valid         (end_valid),
        .end_ready         (end_ready),
        .end_faces         (end_faces),
        .end_dropped       (end_dropped),
        .end_survivors     (end_survivors),
        .end_lm_evals      (end_lm_evals),
        .rec_valid         (rec_valid),
        .rec_ready         (rec_ready),
        .rec_track         (rec_track),
        .rec_new           (rec_new),
        .rec_hits          (rec_hits),
        .rec_motion        (rec_motion),
        .rec_cx            (rec_cx),
        .rec_cy            (rec_cy),
        .rec_index         (rec_index),
        .rec_wx            (rec_wx),
        .rec_wy            (rec_wy),
        .rec_lx            (rec_lx),
        .rec_ly            (rec_ly),
        .rec_end_valid     (rec_end_valid),
        .rec_end_ready     (rec_end_ready),
        .rec_end_faces     (rec_end_faces),
        .rec_end_dropped   (rec_end_dropped),
        .rec_end_survivors (rec_end_survivors),
        .rec_end_lm_evals  (rec_end_lm_evals),
        .bist_mode         (bist_mode),
        .bist_quiet        (bist_quiet),
        .bist_men          (bist_men64),
        .bist_wen          (bist_wen64),
        .bist_ren          (bist_ren64),
        .bist_addr         (bist_addr[5:0]),
        .bist_data         (bist_data),
        .bist_error        (bist_error[7])
    );

    record_out #(
        .LANES (LANES)
    ) u_record_out (
        .clk               (clk),
        .rst_n             (rst_n_int),
        .copy_id           (copy_id),
        .job_frame         (job_frame),
        .job_x             (job_x),
        .job_y             (job_y),
        .job_level         (job_level),
        .eval_count        (eval_count),
        .rec_valid         (rec_valid),
        .rec_ready         (rec_ready),
        .rec_track         (rec_track),
        .rec_new           (rec_new),
        .rec_hits          (rec_hits),
        .rec_motion        (rec_motion),
        .rec_cx            (rec_cx),
        .rec_cy            (rec_cy),
        .rec_index         (rec_index),
        .rec_wx            (rec_wx),
        .rec_wy            (rec_wy),
        .rec_lx            (rec_lx),
        .rec_ly            (rec_ly),
        .rec_end_valid     (rec_end_valid),
        .rec_end_ready     (rec_end_ready),
        .rec_end_faces     (rec_end_faces),
        .rec_end_dropped   (rec_end_dropped),
        .rec_end_survivors (rec_end_survivors),
        .rec_end_lm_evals  (rec_end_lm_evals),
        .drop_count        (drop_count),
        .drop_cause        (drop_cause),
        .drop_taken        (drop_taken),
        .tile_done         (tile_done),
        .own_valid         (own_valid),
        .own_data          (own_data),
        .own_ready         (own_ready)
    );

endmodule
