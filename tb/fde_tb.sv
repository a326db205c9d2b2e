// Top-level testbench of fde
`timescale 1ns/1ps
module fde_tb;

    import fde_bench_pkg::*;

    localparam int STIM_DEPTH   = 1 << 17;
    localparam int EXPECT_DEPTH = 1 << 15;
    localparam int INFO_DEPTH   = 16;
    localparam logic [31:0] MISSING = 32'hdead_beef;

    // Shortest march: ten operations on each of 512 words, less the slack of the record queue.
    localparam longint unsigned MARCH_EDGES = 10 * 512 - 64;

    // run settings
    string           test_name = "workload";
    int unsigned     seed      = 1;
    real             period_ns = 8.7;
    longint unsigned watchdog_edges = 600_000;
    int unsigned     random_state   = 1;
    int unsigned     foreign_state  = 1;
    int unsigned     passed_state   = 1;

    // clock
    logic            clk   = 1'b0;
    longint unsigned cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.7;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // pins
    logic        rst_n   = 1'b0;
    logic [1:0]  copy_id = 2'd1;
    logic        rst_n_out;
    logic [63:0] dl_in_data;
    logic [1:0]  dl_in_type;
    logic        dl_in_valid;
    logic        dl_in_credit;
    logic [63:0] dl_out_data;
    logic [1:0]  dl_out_type;
    logic        dl_out_valid;
    logic        dl_out_credit;
    logic [31:0] ul_out_data;
    logic        ul_out_valid;
    logic        ul_out_credit;
    logic [31:0] ul_in_data;
    logic        ul_in_valid;
    logic        ul_in_credit;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic        scan_en = 1'b0;
    logic        bist_en;
    logic        bist_done;
    logic [7:0]  bist_fail;

    fde dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .rst_n_out     (rst_n_out),
        .dl_in_data    (dl_in_data),
        .dl_in_type    (dl_in_type),
        .dl_in_valid   (dl_in_valid),
        .dl_in_credit  (dl_in_credit),
        .dl_out_data   (dl_out_data),
        .dl_out_type   (dl_out_type),
        .dl_out_valid  (dl_out_valid),
        .dl_out_credit (dl_out_credit),
        .ul_out_data   (ul_out_data),
        .ul_out_valid  (ul_out_valid),
        .ul_out_credit (ul_out_credit),
        .ul_in_data    (ul_in_data),
        .ul_in_valid   (ul_in_valid),
        .ul_in_credit  (ul_in_credit),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .scan_en       (scan_en),
        .bist_en       (bist_en),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail),
        .copy_id       (copy_id)
    );

    // reset of this copy and of the copy below
    logic chip_window;
    logic chip_release;
    logic chip_reset_out_n;
    logic below_window;
    logic below_release;

    reset_model u_chip_reset (
        .clk              (clk),
        .reset_in_n       (rst_n),
        .reset_internal_n (),
        .reset_out_n      (chip_reset_out_n),
        .window           (chip_window),
        .release_edge     (chip_release)
    );

    reset_model u_below_reset (
        .clk              (clk),
        .reset_in_n       (rst_n_out),
        .reset_internal_n (),
        .reset_out_n      (),
        .window           (below_window),
        .release_edge     (below_release)
    );

    // down-link agents
    link_sender #(
        .WIDTH  (66),
        .STREAM (1),
        .NAME   ("dl_in sender")
    ) u_dl_sender (
        .clk          (clk),
        .cycle        (cycle),
        .window       (chip_window),
        .release_edge (chip_release),
        .credit       (dl_in_credit),
        .valid        (dl_in_valid),
        .data         ({dl_in_type, dl_in_data})
    );

    link_receiver #(
        .WIDTH  (66),
        .STREAM (2),
        .NAME   ("dl_out receiver")
    ) u_dl_receiver (
        .clk             (clk),
        .cycle           (cycle),
        .account_window  (chip_window),
        .account_release (chip_release),
        .own_window      (below_window),
        .valid           (dl_out_valid),
        .data            ({dl_out_type, dl_out_data}),
        .credit          (dl_out_credit)
    );

    link_monitor #(
        .WIDTH     (66),
        .DOWN_LINK (1),
        .NAME      ("down-link")
    ) u_dl_monitor (
        .clk        (clk),
        .cycle      (cycle),
        .window     (chip_window),
        .copy_id    (copy_id),
        .in_valid   (dl_in_valid),
        .in_data    ({dl_in_type, dl_in_data}),
        .out_valid  (dl_out_valid),
        .out_data   ({dl_out_type, dl_out_data}),
        .out_credit (dl_out_credit)
    );

    // up-link agents
    link_sender #(
        .WIDTH  (32),
        .STREAM (3),
        .NAME   ("ul_in sender")
    ) u_ul_sender (
        .clk          (clk),
        .cycle        (cycle),
        .window       (below_window),
        .release_edge (below_release),
        .credit       (ul_in_credit),
        .valid        (ul_in_valid),
        .data         (ul_in_data)
    );

    link_receiver #(
        .WIDTH  (32),
        .STREAM (4),
        .NAME   ("ul_out receiver")
    ) u_ul_receiver (
        .clk             (clk),
        .cycle           (cycle),
        .account_window  (chip_window),
        .account_release (chip_release),
        .own_window      (chip_window),
        .valid           (ul_out_valid),
        .data            (ul_out_data),
        .credit          (ul_out_credit)
    );

    link_monitor #(
        .WIDTH     (32),
        .DOWN_LINK (0),
        .NAME      ("up-link")
    ) u_ul_monitor (
        .clk        (clk),
        .cycle      (cycle),
        .window     (chip_window),
        .copy_id    (copy_id),
        .in_valid   (ul_in_valid),
        .in_data    (ul_in_data),
        .out_valid  (ul_out_valid),
        .out_data   (ul_out_data),
        .out_credit (ul_out_credit)
    );

    record_checker u_records (
        .clk          (clk),
        .cycle        (cycle),
        .window       (chip_window),
        .copy_id      (copy_id),
        .valid        (ul_out_valid),
        .data         (ul_out_data),
        .credit       (ul_out_credit),
        .passed_valid (ul_in_valid)
    );

    // reset pins and BIST
    reset_monitor u_reset_monitor (
        .clk                  (clk),
        .cycle                (cycle),
        .window               (chip_window),
        .expected_reset_out_n (chip_reset_out_n),
        .rst_n_out            (rst_n_out),
        .dl_in_credit         (dl_in_credit),
        .ul_in_credit         (ul_in_credit),
        .dl_out_valid         (dl_out_valid),
        .ul_out_valid         (ul_out_valid),
        .bist_done            (bist_done),
        .bist_fail            (bist_fail)
    );

    bist_driver u_bist (
        .clk       (clk),
        .cycle     (cycle),
        .window    (chip_window),
        .bist_en   (bist_en),
        .bist_done (bist_done),
        .bist_fail (bist_fail)
    );

    // case files
    logic [79:0] stim_entries   [0:STIM_DEPTH-1];
    logic [31:0] expect_entries [0:EXPECT_DEPTH-1];
    logic [31:0] info_entries   [0:INFO_DEPTH-1];
    string       case_name    = "";
    int          stim_length  = 0;
    int          expect_words = 0;

    // traffic of other copies
    bit          foreign_traffic = 0;
    int unsigned foreign_percent = 20;
    bit          passed_traffic  = 0;
    int unsigned passed_gap      = 40;
    bit          passed_on_own   = 0;
    bit          stim_packet_open = 0;
    bit          error_traffic   = 0;
    int unsigned error_state     = 1;

    // expected drops of the run
    int unsigned expected_drops = 0;

    // throughput of the workload
    longint unsigned measured_cycles      = 0;
    longint unsigned measured_evaluations = 0;

    task automatic fail(input string message);
        note_failure();
        $error("%s", message);
    endtask

    // The test process acts between edges, so that what it reads and pushes never races an edge.
    task automatic clocks(input int unsigned count);
        repeat (count)
            @(posedge clk);
        @(negedge clk);
    endtask

    function automatic int unsigned draw(input int unsigned bound);
        return random_below(random_state, bound);
    endfunction

    function automatic logic [63:0] draw64();
        return {next_random(random_state), next_random(random_state)};
    endfunction

    function automatic logic [1:0] passed_source();
        return copy_id == 2'd2 ? 2'd1 : 2'd2;
    endfunction

    // reset driver
    task automatic wait_reset_end();
        do
            @(negedge clk);
        while (chip_window);
    endtask

    task automatic pulse_reset(input int unsigned width);
        @(negedge clk);
        rst_n = 1'b0;
        clocks(width);
        rst_n = 1'b1;
    endtask

    task automatic power_up();
        rst_n = 1'b0;
        clocks(12);
        rst_n = 1'b1;
        wait_reset_end();
    endtask

    // The first beat after reset must go in the cycle after the first credit, four edges after R.
    task automatic check_first_access(input string port, input longint unsigned reset_end, input longint unsigned drive);
        if (drive != reset_end + 4)
            fail($sformatf("%s: first beat after reset driven at edge %0d, the first legal edge is %0d",
                           port, drive, reset_end + 4));
    endtask

    // other copies' traffic
    function automatic logic [63:0] noise64(ref int unsigned state);
        return {next_random(state), next_random(state)};
    endfunction

    task automatic push_foreign_packet(ref int unsigned state);
        logic [1:0]  destination;
        logic [2:0]  command;
        logic [63:0] header;
        int unsigned bodies;
        destination = 2'(random_below(state, 2));
        if (destination >= copy_id)
            destination = destination + 2'd1;
        command = 3'(random_below(state, 3));
        header = noise64(state);
        header[63:62] = destination;
        header[61:59] = command;
        bodies = random_below(state, 8);
        if (bodies == 0) begin
            u_dl_sender.push({BEAT_SINGLE, header});
        end else begin
            u_dl_sender.push({BEAT_HEAD, header});
            for (int i = 1; i < bodies; i++)
                u_dl_sender.push({BEAT_BODY, noise64(state)});
            u_dl_sender.push({BEAT_TAIL, noise64(state)});
        end
    endtask

    task automatic push_passed_record();
        logic [1:0] source;
        source = passed_source();
        for (int i = 0; i < 8; i++)
            u_ul_sender.push({source, 3'(i), 27'(next_random(passed_state))});
    endtask

    int unsigned foreign_draw;
    int unsigned error_draw;
    int unsigned passed_draw;

    initial begin : foreign_generator
        forever begin
            @(negedge clk);
            foreign_draw = random_below(foreign_state, 100);
            if (foreign_traffic && !stim_packet_open && u_dl_sender.pending() < 4 && foreign_draw < foreign_percent)
                push_foreign_packet(foreign_state);
        end
    end

    // Claimed packets with a reserved command are dropped, so each one ends in an error record.
    initial begin : error_generator
        forever begin
            @(negedge clk);
            error_draw = random_below(error_state, 40);
            if (error_traffic && !stim_packet_open && u_dl_sender.pending() < 4 && error_draw == 0)
                u_dl_sender.push({BEAT_SINGLE, copy_id, 3'(3 + random_below(error_state, 5)), 59'(noise64(error_state))}, 1);
        end
    end

    initial begin : passed_generator
        forever begin
            @(negedge clk);
            passed_draw = random_below(passed_state, passed_gap + 1);
            if (passed_traffic && u_ul_sender.pending() < 16 && passed_draw == 0)
                push_passed_record();
        end
    end

    // An own record that starts on ul_out draws a passed record into ul_in right behind it.
    always @(negedge clk)
        if (passed_on_own && !chip_window && ul_out_valid === 1'b1 && ul_out_data[31:30] == copy_id
            && ul_out_data[29:27] == 3'd0 && u_ul_sender.pending() < 16)
            push_passed_record();

    // case loading
    task automatic load_case(input string name);
        string folder;
        folder = {"tests/cases/", name, "/"};
        case_name = name;
        stim_entries[0] = {8'hee, 72'h0};
        expect_entries[0] = MISSING;
        for (int i = 0; i < INFO_DEPTH; i++)
            info_entries[i] = MISSING;
        $readmemh({folder, "stim.hex"}, stim_entries);
        $readmemh({folder, "expect.hex"}, expect_entries);
        $readmemh({folder, "info.hex"}, info_entries);
        if (info_entries[0] === MISSING || info_entries[3] === MISSING || stim_entries[0][79:72] === 8'hee
            || expect_entries[0] === MISSING) begin
            fail($sformatf("case %s: a case file is missing or short", name));
            return;
        end
        stim_length = -1;
        for (int i = 0; i < STIM_DEPTH; i++)
            if (stim_entries[i][79:72] === OP_END) begin
                stim_length = i;
                break;
            end
        expect_words = -1;
        for (int i = 0; i < EXPECT_DEPTH; i++)
            if (expect_entries[i] === 32'hffff_ffff) begin
                expect_words = i;
                break;
            end
        if (stim_length < 0 || expect_words < 0 || expect_words % 8 != 0 || info_entries[0] > 2) begin
            fail($sformatf("case %s: stim.hex, expect.hex or info.hex is malformed", name));
            stim_length = 0;
            expect_words = 0;
            return;
        end
        $display("BENCH NOTE: case %s, copy %0d, %0d stimulus entries, %0d records, %0d tiles, %0d drops",
                 name, info_entries[0], stim_length, expect_words / 8, info_entries[1], info_entries[3]);
    endtask

    task automatic expect_records(input int first_record, input int count);
        for (int i = 8 * first_record; i < 8 * (first_record + count) && i < expect_words; i++)
            u_records.expect_word(expect_entries[i]);
    endtask

    // records up to and including the first tile-done record
    function automatic int first_tile_records();
        for (int i = 0; i < expect_words; i += 8)
            if (expect_entries[i][26:24] == RECORD_TILE_DONE)
                return i / 8 + 1;
        return expect_words / 8;
    endfunction

    task automatic wait_tile_done(input int unsigned target);
        while (u_records.tile_done_count < target)
            @(negedge clk);
    endtask

    // Pushes stimulus from entry first to the next tile-done wait, which it returns, or to the end.
    task automatic feed_stim(input int first, output int stopped);
        logic [7:0]  operation;
        logic [1:0]  beat_type;
        logic [63:0] beat;
        bit          mark;
        stopped = stim_length;
        for (int i = first; i < stim_length; i++) begin
            operation = stim_entries[i][79:72];
            beat_type = stim_entries[i][65:64];
            beat      = stim_entries[i][63:0];
            case (operation)
                OP_SEND: begin
                    mark = is_header(beat_type) && beat_command(beat) == COMMAND_START
                           && (beat_destination(beat) == copy_id || beat_destination(beat) == 2'd3);
                    u_dl_sender.push({beat_type, beat}, mark);
                    if (beat_type == BEAT_HEAD)
                        stim_packet_open = 1;
                    else if (beat_type == BEAT_TAIL || beat_type == BEAT_SINGLE)
                        stim_packet_open = 0;
                    if (foreign_traffic && !stim_packet_open && draw(100) < foreign_percent)
                        push_foreign_packet(random_state);
                end
                OP_WAIT_DONE: begin
                    stopped = i;
                    return;
                end
                OP_WAIT_IDLE: begin
                    while (u_dl_sender.pending() > 0)
                        @(negedge clk);
                    clocks(stim_entries[i][31:0]);
                end
                default: begin
                    fail($sformatf("case %s: unknown operation %h in stimulus entry %0d", case_name, operation, i));
                end
            endcase
        end
    endtask

    task automatic run_stim(input int unsigned tile_base);
        int index;
        index = 0;
        while (index < stim_length) begin
            feed_stim(index, index);
            if (index < stim_length) begin
                wait_tile_done(tile_base + stim_entries[index][15:0]);
                index++;
            end
        end
    endtask

    // Waits for the expected records and drops, then for stragglers.
    task automatic settle_records(input longint unsigned limit);
        longint unsigned deadline;
        deadline = cycle + limit;
        while (cycle < deadline && (u_records.expected.size() > 0 || u_records.drop_sum < expected_drops))
            @(negedge clk);
        clocks(400);
        if (u_records.expected.size() > 0)
            fail($sformatf("case %s: %0d expected records never arrived", case_name, u_records.expected.size() / 8));
        if (u_records.drop_sum != expected_drops)
            fail($sformatf("error records count %0d drops, expected %0d", u_records.drop_sum, expected_drops));
    endtask

    // whole case from a reset
    task automatic run_case(input string name, input int unsigned reset_width);
        int unsigned tile_base;
        load_case(name);
        if (stim_length == 0)
            return;
        copy_id = info_entries[0][1:0];
        pulse_reset(reset_width);
        clocks(1);
        wait_reset_end();
        tile_base = u_records.tile_done_count;
        expect_records(0, expect_words / 8);
        expected_drops = expected_drops + info_entries[3];
        run_stim(tile_base);
        settle_records(400_000);
        if (u_records.tile_done_count - tile_base != info_entries[1])
            fail($sformatf("case %s: %0d tile-done records, expected %0d", name,
                           u_records.tile_done_count - tile_base, info_entries[1]));
    endtask

    // expected BIST fail bits: the eight macro paths that the fault text names
    function automatic logic [7:0] expected_fail_bits();
        string text;
        string paths [8];
        logic [7:0] bits;
        paths[0] = "dut.u_tile_store.u_bank0.u_macro";
        paths[1] = "dut.u_tile_store.u_bank1.u_macro";
        paths[2] = "dut.u_tile_store.u_bank2.u_macro";
        paths[3] = "dut.u_tile_store.u_bank3.u_macro";
        paths[4] = "dut.u_node_store.u_macro0.u_macro";
        paths[5] = "dut.u_node_store.u_macro1.u_macro";
        paths[6] = "dut.u_leaf_store.u_macro.u_macro";
        paths[7] = "dut.u_track_table.u_macro.u_macro";
        bits = '0;
        if ($value$plusargs("sram_fault=%s", text))
            for (int i = 0; i < 8; i++)
                bits[i] = text_contains({"fde_tb.", paths[i], ".u_core"}, text);
        return bits;
    endfunction

    // link settings
    task automatic set_links(input int unsigned down_percent, input int unsigned up_percent, input int unsigned gap);
        u_dl_receiver.credit_percent = down_percent;
        u_ul_receiver.credit_percent = up_percent;
        u_dl_sender.gap_percent = gap;
        u_ul_sender.gap_percent = gap;
    endtask

    task automatic report_links();
        $display("BENCH NOTE: down-link passed %0d beats, latency %0d to %0d edges, %0d held for credit",
                 u_dl_monitor.passed, u_dl_monitor.lowest, u_dl_monitor.highest, u_dl_monitor.held);
        $display("BENCH NOTE: up-link passed %0d words, latency %0d to %0d edges, %0d held for credit",
                 u_ul_monitor.passed, u_ul_monitor.lowest, u_ul_monitor.highest, u_ul_monitor.held);
    endtask

    // Stops the generators and lets both links drain.
    task automatic drain_links();
        longint unsigned deadline;
        foreign_traffic = 0;
        passed_traffic  = 0;
        passed_on_own   = 0;
        deadline = cycle + 20_000;
        while (cycle < deadline && (u_dl_sender.pending() > 0 || u_ul_sender.pending() > 0
                                    || u_dl_monitor.pending.size() > 0 || u_ul_monitor.pending.size() > 0))
            @(negedge clk);
        clocks(20);
        if (u_dl_monitor.pending.size() > 0 || u_ul_monitor.pending.size() > 0)
            fail($sformatf("links did not drain: %0d down-link and %0d up-link beats still inside",
                           u_dl_monitor.pending.size(), u_ul_monitor.pending.size()));
    endtask

    // runs
    task automatic test_workload();
        set_links(100, 100, 0);
        run_case("workload", 8);
        if (u_dl_sender.mark_edges.size() != u_records.tile_done_edges.size()) begin
            fail($sformatf("workload: %0d start commands against %0d tile-done records",
                           u_dl_sender.mark_edges.size(), u_records.tile_done_edges.size()));
            return;
        end
        foreach (u_records.tile_done_edges[i])
            measured_cycles = measured_cycles + (u_records.tile_done_edges[i] - u_dl_sender.mark_edges[i]);
        measured_evaluations = u_records.evaluations;
        if (measured_evaluations != info_entries[2])
            fail($sformatf("workload: %0d detector evaluations, expected %0d", measured_evaluations, info_entries[2]));
        if (measured_cycles == 0 || u_records.lanes == 0) begin
            fail("workload: nothing measured");
            return;
        end
        $display("FIGURE evals_per_lane_cycle %0.4f",
                 real'(measured_evaluations) / (real'(u_records.lanes) * real'(measured_cycles)));
        $display("FIGURE cycles %0d", measured_cycles);
    endtask

    task automatic test_passthrough();
        set_links(60, 70, 10);
        u_dl_receiver.stall_period = 700;
        u_dl_receiver.stall_length = 40;
        u_ul_receiver.stall_period = 900;
        u_ul_receiver.stall_length = 30;
        foreign_traffic = 1;
        foreign_percent = 30;
        passed_traffic  = 1;
        passed_gap      = 30;
        passed_on_own   = 1;
        run_case("small", 8);
        drain_links();
        if (u_ul_monitor.passed == 0 || u_dl_monitor.passed == 0 || u_records.records == 0)
            fail("passthrough: no traffic on one of the links");
    endtask

    task automatic test_case_alone(input string name, input int unsigned down_percent, input int unsigned up_percent);
        set_links(down_percent, up_percent, 10);
        run_case(name, 8);
        drain_links();
    endtask

    task automatic test_broadcast();
        set_links(50, 80, 5);
        u_dl_receiver.stall_period = 300;
        u_dl_receiver.stall_length = 30;
        run_case("broadcast", 8);
        drain_links();
        if (u_dl_monitor.passed == 0)
            fail("broadcast: nothing was forwarded");
    endtask

    task automatic test_busy();
        set_links(80, 80, 5);
        foreign_traffic = 1;
        foreign_percent = 20;
        run_case("busy", 8);
        drain_links();
    endtask

    // The cases of this run have no split pixel pair, so every face's refinement time is exact.
    task automatic test_faces();
        set_links(90, 90, 10);
        u_records.refinement_exact = 1;
        run_case("manyfaces", 8);
        run_case("tracks", 8);
        drain_links();
        if (u_records.face_gaps_checked == 0)
            fail("faces: no pair of face records was timed at ul_out");
        if (landmark_monitors > 0 && u_records.refinements_checked == 0)
            fail("faces: no refinement was timed in the landmark unit");
    endtask

    // Mid-traffic reset, then one beat on each link in the first cycle the senders may send.
    task automatic reset_with_access(input int unsigned width);
        foreign_traffic = 0;
        passed_traffic  = 0;
        pulse_reset(width);
        clocks(1);
        push_foreign_packet(random_state);

        // The copy below flushes its sender when its own reset begins, four edges after this copy's.
        while (!below_window)
            @(negedge clk);
        clocks(1);
        push_passed_record();
        wait_reset_end();
        while (below_window)
            @(negedge clk);
        clocks(4);
        check_first_access("dl_in", u_dl_sender.reset_end_edge, u_dl_sender.first_drive_edge);
        check_first_access("ul_in", u_ul_sender.reset_end_edge, u_ul_sender.first_drive_edge);
        foreign_traffic = 1;
        passed_traffic  = 1;
    endtask

    task automatic test_reset();
        int stopped;
        int marks;
        load_case("small");
        if (stim_length == 0)
            return;
        if (info_entries[3] != 0) begin
            fail("reset: case small has drops, so its cut passes can't be judged");
            return;
        end
        copy_id = info_entries[0][1:0];
        pulse_reset(8);
        clocks(1);
        wait_reset_end();
        set_links(70, 70, 10);
        foreign_traffic = 1;
        foreign_percent = 30;
        passed_traffic  = 1;
        passed_gap      = 20;

        // 1 cycle while the model loads
        feed_stim(0, stopped);
        clocks(60 + draw(200));
        reset_with_access(1);

        // 2 cycles while the copy detects
        clocks(30);
        marks = u_dl_sender.mark_edges.size();
        feed_stim(0, stopped);
        while (u_dl_sender.mark_edges.size() == marks)
            @(negedge clk);
        clocks(300 + draw(300));
        reset_with_access(2);

        // 8 cycles while the model loads, then the case from its first beat
        clocks(30);
        feed_stim(0, stopped);
        clocks(40 + draw(60));
        foreign_traffic = 0;
        passed_traffic  = 0;
        pulse_reset(8);
        clocks(1);
        expect_records(0, expect_words / 8);
        foreign_traffic = 1;
        passed_traffic  = 1;
        begin
            int unsigned tile_base;
            tile_base = u_records.tile_done_count;
            stim_packet_open = 0;
            feed_stim(0, stopped);
            wait_reset_end();
            clocks(8);
            check_first_access("dl_in", u_dl_sender.reset_end_edge, u_dl_sender.first_drive_edge);
            while (stopped < stim_length) begin
                wait_tile_done(tile_base + stim_entries[stopped][15:0]);
                feed_stim(stopped + 1, stopped);
            end
            settle_records(400_000);
            if (u_records.tile_done_count - tile_base != info_entries[1])
                fail($sformatf("reset: %0d tile-done records, expected %0d",
                               u_records.tile_done_count - tile_base, info_entries[1]));
        end
        drain_links();
    endtask

    task automatic test_bist();
        int stopped;
        int marks;
        int unsigned tile_base;
        logic [7:0] wanted;
        bit finished;
        longint unsigned tile_done_edge;
        wanted = expected_fail_bits();
        if (wanted == 0)
            fail("bist: no SRAM matches +sram_fault");
        load_case("small");
        if (stim_length == 0)
            return;
        if (info_entries[3] != 0) begin
            fail("bist: case small has drops, so its cut pass can't be judged");
            return;
        end
        copy_id = info_entries[0][1:0];
        pulse_reset(8);
        clocks(1);
        wait_reset_end();
        set_links(70, 100, 5);
        foreign_traffic = 1;
        foreign_percent = 10;
        passed_traffic  = 1;
        passed_gap      = 120;

        // BIST asked for while the first tile is detected
        tile_base = u_records.tile_done_count;
        expect_records(0, first_tile_records());
        marks = u_dl_sender.mark_edges.size();
        feed_stim(0, stopped);
        while (u_dl_sender.mark_edges.size() == marks)
            @(negedge clk);
        clocks(200 + draw(200));
        u_bist.start();
        if (stopped < stim_length)
            wait_tile_done(tile_base + stim_entries[stopped][15:0]);
        if (u_records.tile_done_edges.size() == 0) begin
            fail("bist: the first tile never finished");
            return;
        end
        tile_done_edge = u_records.tile_done_edges[u_records.tile_done_edges.size() - 1];
        if (bist_done === 1'b1)
            fail("bist: bist_done high before the march could have run");

        // claimed packets in BIST are dropped and counted
        clocks(50);
        u_dl_sender.push({BEAT_SINGLE, {copy_id, COMMAND_START, 59'(draw64())}});
        expected_drops = expected_drops + 1;
        u_bist.wait_done(40_000, finished);
        if (!finished) begin
            fail("bist: bist_done never rose");
            return;
        end
        if (u_bist.done_edge < tile_done_edge + MARCH_EDGES)
            fail($sformatf("bist: done at edge %0d, too soon after the copy went idle at edge %0d",
                           u_bist.done_edge, tile_done_edge));
        if (bist_fail !== wanted)
            fail($sformatf("bist: bist_fail is %b, expected %b", bist_fail, wanted));
        u_dl_sender.push({BEAT_HEAD, {copy_id, COMMAND_TILE_WRITE, 59'(draw64())}});
        u_dl_sender.push({BEAT_TAIL, draw64()});
        expected_drops = expected_drops + 1;
        clocks(100);
        u_bist.stop();
        clocks(20);
        if (bist_done !== 1'b0)
            fail("bist: bist_done still high after bist_en fell");
        if (bist_fail !== wanted)
            fail($sformatf("bist: bist_fail is %b after bist_en fell, expected it held at %b", bist_fail, wanted));
        settle_records(20_000);

        // reload and run the case again
        tile_base = u_records.tile_done_count;
        expect_records(0, expect_words / 8);
        run_stim(tile_base);
        settle_records(400_000);
        if (u_records.tile_done_count - tile_base != info_entries[1])
            fail($sformatf("bist: %0d tile-done records after reload, expected %0d",
                           u_records.tile_done_count - tile_base, info_entries[1]));
        if ((u_records.drop_causes & 3'b010) == 0)
            fail("bist: no error record gave BIST as the cause");
        drain_links();
    endtask

    // Resets of 1, 2 and 8 cycles with beats, credits and error records in flight, and stray credits in reset.
    task automatic test_murphi();
        int unsigned widths [8];
        int unsigned drop_base;
        int unsigned sent_after;
        longint unsigned deadline;
        widths = '{1, 2, 8, 1, 2, 8, 2, 1};
        copy_id = 2'd1;
        pulse_reset(8);
        clocks(1);
        wait_reset_end();
        set_links(50, 30, 20);
        u_dl_receiver.stale_credits = 1;
        u_ul_receiver.stale_credits = 1;
        foreign_traffic = 1;
        foreign_percent = 60;
        passed_traffic  = 1;
        passed_gap      = 4;
        error_traffic   = 1;
        foreach (widths[i]) begin
            case (i)
                // during the initial credits of the last reset
                3: clocks(0);
                // during the stretch of the last reset
                6: begin
                    foreign_traffic = 0;
                    passed_traffic  = 0;
                    pulse_reset(1);
                    clocks(3 + draw(4));
                end
                default: clocks(80 + draw(300));
            endcase
            reset_with_access(widths[i]);
        end

        // Drops before the last reset may be lost, the ones after it must all be counted.
        drop_base = u_records.drop_sum;
        clocks(300);
        error_traffic = 0;
        drain_links();
        sent_after = 0;
        foreach (u_dl_sender.mark_edges[i])
            if (u_dl_sender.mark_edges[i] > u_dl_sender.reset_end_edge)
                sent_after++;
        deadline = cycle + 2_000;
        while (cycle < deadline && u_records.drop_sum - drop_base < sent_after)
            @(negedge clk);
        clocks(100);
        if (sent_after == 0)
            fail("murphi: no reserved command was sent after the last reset");
        if (u_records.drop_sum - drop_base != sent_after)
            fail($sformatf("murphi: error records count %0d drops after the last reset, %0d were sent",
                           u_records.drop_sum - drop_base, sent_after));
        if ((u_records.drop_causes & 3'b100) == 0)
            fail("murphi: no error record gave an unknown command as the cause");
    endtask

    // watchdog
    initial begin : watchdog
        void'($value$plusargs("watchdog=%d", watchdog_edges));
        wait (cycle >= watchdog_edges);
        note_failure();
        $error("watchdog: run %s passed %0d edges (case %s, %0d records in, %0d tiles done)",
               test_name, watchdog_edges, case_name, u_records.records, u_records.tile_done_count);
        $display("BENCH FAIL");
        $finish;
    end

    // test selection
    initial begin : main
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state  = stream_seed(seed, 0);
        foreign_state = stream_seed(seed, 5);
        passed_state  = stream_seed(seed, 6);
        error_state   = stream_seed(seed, 7);
        u_dl_sender.reseed(seed);
        u_ul_sender.reseed(seed);
        u_dl_receiver.reseed(seed);
        u_ul_receiver.reseed(seed);
        $display("BENCH NOTE: run %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

        power_up();
        case (test_name)
            "workload":    test_workload();
            "passthrough": test_passthrough();
            "broadcast":   test_broadcast();
            "busy":        test_busy();
            "reset":       test_reset();
            "conflict":    test_case_alone("conflict", 80, 80);
            "bitmap":      test_case_alone("bitmap", 90, 90);
            "bist":        test_bist();
            "corners":     test_case_alone("corners", 90, 90);
            "faces":       test_faces();
            "murphi":      test_murphi();
            default:       fail($sformatf("unknown run %s", test_name));
        endcase

        report_links();
        $display("BENCH NOTE: refinement timed on %0d faces, %0d with a split pair left out, %0d face record gaps timed",
                 u_records.refinements_checked, u_records.refinements_split, u_records.face_gaps_checked);
        if (bank_monitors > 0)
            $display("BENCH NOTE: %0d tile bank enables checked against the grants and tile writes", bank_enables);
        else
            $display("BENCH NOTE: no tile bank monitor bound");
        if (landmark_monitors == 0)
            $display("BENCH NOTE: no landmark unit monitor bound, refinement timed at ul_out only");
        if (track_monitors > 0)
            $display("BENCH NOTE: track table accesses checked at %0d tile-done records", u_records.track_tiles_checked);
        else
            $display("BENCH NOTE: no track table monitor bound");
        $display("BENCH NOTE: %0d records, %0d tiles, %0d faces, %0d error records (%0d drops), %0d edges",
                 u_records.records, u_records.tile_done_count, u_records.face_count, u_records.error_records,
                 u_records.drop_sum, cycle);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
