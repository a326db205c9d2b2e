// Order, contents and pass-through latency of the beats that a copy passes on
`timescale 1ns/1ps
module link_monitor #(
    parameter int    WIDTH     = 66,
    parameter bit    DOWN_LINK = 1,
    parameter string NAME      = "monitor"
) (
    input  logic             clk,
    input  longint unsigned  cycle,
    input  logic             window,
    input  logic [1:0]       copy_id,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    input  logic             out_valid,
    input  logic [WIDTH-1:0] out_data,
    input  logic             out_credit
);

    // A beat sampled at edge n leaves at edge n + LATENCY when the next copy has credit.
    localparam longint unsigned LATENCY = 3;

    typedef struct {
        longint unsigned  edge_in;
        bit               forward;
        logic [WIDTH-1:0] data;
        longint unsigned  number;
    } entry_t;

    // The model buffer pops one beat an edge in arrival order, and a forwarded beat pops only with credit.
    entry_t model [$];
    entry_t pending [$];
    bit     seen [longint unsigned];

    longint unsigned next_number = 0;
    longint unsigned last_pop    = 0;
    int              available   = 0;
    bit              credit_early = 0;
    bit              credit_late  = 0;

    // down-link packet state
    bit packet_open    = 0;
    bit packet_forward = 0;

    // results for the test
    longint unsigned passed      = 0;
    longint unsigned held        = 0;
    longint unsigned lowest      = 0;
    longint unsigned highest     = 0;

    function automatic bit out_is_passed(input logic [WIDTH-1:0] beat);
        if (DOWN_LINK)
            return 1;
        return beat[31:30] != copy_id;
    endfunction

    function automatic bit in_is_forwarded(input logic [WIDTH-1:0] beat);
        logic [1:0] beat_type;
        if (!DOWN_LINK)
            return 1;
        beat_type = beat[WIDTH-1 -: 2];
        if (fde_bench_pkg::is_header(beat_type)) begin
            packet_open    = beat_type == fde_bench_pkg::BEAT_HEAD;
            packet_forward = beat[WIDTH-3 -: 2] != copy_id;
            return packet_forward;
        end
        if (!packet_open)
            return 0;
        if (beat_type == fde_bench_pkg::BEAT_TAIL)
            packet_open = 0;
        return packet_forward;
    endfunction

    always @(posedge clk) begin
        if (window) begin
            model.delete();
            pending.delete();
            seen.delete();
            available = 0;
            credit_early = 0;
            credit_late = 0;
            packet_open = 0;
        end else begin
            // beats leaving
            if (out_valid === 1'b1 && out_is_passed(out_data)) begin
                if (pending.size() == 0) begin
                    fde_bench_pkg::note_failure();
                    $error("%s: unexpected beat %h at edge %0d", NAME, out_data, cycle);
                end else begin
                    entry_t expected;
                    longint unsigned latency;
                    expected = pending.pop_front();
                    if (out_data !== expected.data) begin
                        fde_bench_pkg::note_failure();
                        $error("%s: beat %h at edge %0d, expected %h (sampled in at edge %0d)",
                               NAME, out_data, cycle, expected.data, expected.edge_in);
                    end
                    seen[expected.number] = 1;
                    latency = cycle - expected.edge_in;
                    if (passed == 0 || latency < lowest)
                        lowest = latency;
                    if (latency > highest)
                        highest = latency;
                    passed++;
                end
            end

            // model pop
            if (model.size() > 0) begin
                entry_t head;
                head = model[0];
                if (cycle >= head.edge_in + LATENCY && cycle > last_pop && (!head.forward || available > 0)) begin
                    void'(model.pop_front());
                    last_pop = cycle;
                    if (head.forward) begin
                        if (cycle > head.edge_in + LATENCY)
                            held++;
                        late_beat : assert (seen.exists(head.number))
                        else begin
                            fde_bench_pkg::note_failure();
                            $error("%s: beat %h sampled in at edge %0d had credit but had not left by edge %0d",
                                   NAME, head.data, head.edge_in, cycle);
                        end
                        seen.delete(head.number);
                    end
                end
            end

            // beats entering
            if (in_valid === 1'b1) begin
                entry_t entry;
                entry.edge_in = cycle;
                entry.forward = in_is_forwarded(in_data);
                entry.data    = in_data;
                entry.number  = next_number++;
                model.push_back(entry);
                if (entry.forward)
                    pending.push_back(entry);
            end

            // credit mirror of the copy's own sender, which takes two edges to use a credit
            if (out_valid === 1'b1)
                available = available - 1;
            if (credit_late)
                available = available + 1;
            credit_late = credit_early;
            credit_early = out_credit === 1'b1;
        end
    end

endmodule
