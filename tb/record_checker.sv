// Up-link words at the chip: tags, own records against the expected ones, error records by their counts
`timescale 1ns/1ps
module record_checker (
    input  logic            clk,
    input  longint unsigned cycle,
    input  logic            window,
    input  logic [1:0]      copy_id,
    input  logic            valid,
    input  logic [31:0]     data
);

    import fde_bench_pkg::*;

    logic [31:0] expected [$];

    // results for the test
    int unsigned     records         = 0;
    int unsigned     tile_done_count = 0;
    int unsigned     face_count      = 0;
    int unsigned     error_records   = 0;
    int unsigned     drop_sum        = 0;
    logic [2:0]      drop_causes     = '0;
    longint unsigned evaluations     = 0;
    int unsigned     lanes           = 0;
    longint unsigned tile_done_edges [$];

    logic [31:0] record [$];
    logic [2:0]  next_index [4];
    longint unsigned record_edge = 0;

    initial
        for (int i = 0; i < 4; i++)
            next_index[i] = '0;

    task automatic expect_word(input logic [31:0] word);
        expected.push_back(word);
    endtask

    task automatic clear_expected();
        expected.delete();
    endtask

    function automatic string record_text(input logic [31:0] words [$]);
        string text = "";
        foreach (words[i])
            text = {text, $sformatf(" %h", words[i])};
        return text;
    endfunction

    task automatic finish_record();
        logic [2:0] kind;
        logic [31:0] wanted [$];
        bit differs;
        kind = record[0][26:24];
        records++;

        // error records leave the comparison
        if (kind == RECORD_ERROR) begin
            error_records++;
            drop_sum = drop_sum + record[0][15:0];
            drop_causes = drop_causes | record[0][18:16];
            if (record[0][23:19] != 0 || record[0][15:0] == 0) begin
                note_failure();
                $error("record_checker: malformed error record%s at edge %0d", record_text(record), cycle);
            end
            for (int i = 1; i < 8; i++)
                if (record[i][26:0] != 0) begin
                    note_failure();
                    $error("record_checker: error record word %0d is not zero%s", i, record_text(record));
                end
            return;
        end

        // own records in order
        if (expected.size() < 8) begin
            note_failure();
            $error("record_checker: record%s at edge %0d was not expected", record_text(record), cycle);
        end else begin
            differs = 0;
            for (int i = 0; i < 8; i++) begin
                wanted.push_back(expected[i]);
                if (record[i] !== expected[i])
                    differs = 1;
            end
            for (int i = 0; i < 8; i++)
                void'(expected.pop_front());
            if (differs) begin
                note_failure();
                $error("record_checker: record%s at edge %0d, expected%s", record_text(record), cycle, record_text(wanted));
            end
        end
        if (kind == RECORD_TILE_DONE) begin
            tile_done_count++;
            tile_done_edges.push_back(record_edge);
            evaluations = evaluations + record[3][23:0];
            lanes = record[1][22:20];
        end else if (kind == RECORD_FACE) begin
            face_count++;
        end
    endtask

    always @(posedge clk) begin
        if (window) begin
            // partial records are lost in a reset
            record.delete();
            for (int i = 0; i < 4; i++)
                next_index[i] = '0;
        end else if (valid === 1'b1) begin
            logic [1:0] source;
            logic [2:0] index;
            source = data[31:30];
            index  = data[29:27];

            // word tags
            if ($isunknown(data)) begin
                note_failure();
                $error("record_checker: unknown word %h at edge %0d", data, cycle);
            end else if (source == 2'd3) begin
                note_failure();
                $error("record_checker: word %h at edge %0d names source copy 3", data, cycle);
            end else begin
                if (index != next_index[source]) begin
                    note_failure();
                    $error("record_checker: word %h of copy %0d at edge %0d has index %0d, expected %0d",
                           data, source, cycle, index, next_index[source]);
                end
                next_index[source] = index + 3'd1;

                // own words
                if (source == copy_id) begin
                    if (index == 0) begin
                        record.delete();
                        record_edge = cycle;
                    end
                    record.push_back(data);
                    if (index == 7 && record.size() == 8)
                        finish_record();
                    if (index == 7)
                        record.delete();
                end
            end
        end
    end

endmodule
