// Memory BIST. Once bist_en is high and the copy is idle, we quiet the functional enables, switch every SRAM to
// its BIST port and run March C- with solid backgrounds over all eight macros at once, the 64-word track table
// taking part only while the address is below 64. Each wrapper compares its own captured read data, and its
// error bit sets the sticky fail bit of that SRAM three cycles after the read.
module mbist (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       bist_en,
    input  logic       copy_busy,
    output logic       bist_active,
    output logic       bist_start,
    output logic       bist_done,
    output logic [7:0] bist_fail,
    output logic       bist_mode,
    output logic       bist_quiet,
    output logic       bist_men,
    output logic       bist_wen,
    output logic       bist_ren,
    output logic [8:0] bist_addr,
    output logic       bist_data,
    output logic       bist_men64,
    output logic       bist_wen64,
    output logic       bist_ren64,
    input  logic [7:0] bist_error
);

    typedef enum logic [2:0] {
        IDLE,
        ENTER,
        MARCH,
        DRAIN,
        HOLD,
        LEAVE,
        CLEAR
    } state_t;

    state_t     state;
    logic       enable_q;
    logic       marching;
    logic [1:0] issued;
    logic       drained;

    logic [2:0] element;
    logic [8:0] address;
    logic       second;
    logic       paired;
    logic       down;
    logic       write;
    logic       value;
    logic       last_op;
    logic       last_address;
    logic       turn;
    logic       march_end;
    logic       low_words;

    // pin capture
    always_ff @(posedge clk) begin
        enable_q <= bist_en;
    end

    assign bist_active = state != IDLE;
    assign marching    = (state == MARCH) & enable_q;

    // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    assign paired       = (element != 3'd0) & (element != 3'd5);
    assign down         = (element == 3'd3) | (element == 3'd4);
    assign write        = (element == 3'd0) | (paired & second);
    assign value        = ((element == 3'd1) | (element == 3'd3)) ? second : (paired & ~second);
    assign last_op      = ~paired | second;
    assign last_address = down ? (address == 9'd0) : (address == 9'd511);
    assign turn         = (element == 3'd2) | (element == 3'd4);
    assign march_end    = (element == 3'd5) & last_address;
    assign low_words    = address[8:6] == 3'd0;

    // march counters
    always_ff @(posedge clk) begin
        if (state == ENTER) begin
            element <= 3'd0;
            address <= 9'd0;
            second  <= 1'b0;
        end else if (marching) begin
            second <= ~last_op;
            if (last_op & last_address) begin
                element <= element + 3'd1;
            end
            // Where the direction changes, the next element starts at the same address.
            if (last_op & ~(last_address & turn)) begin
                address <= down ? address - 9'd1 : address + 9'd1;
            end
        end
    end

    // BIST port
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_men   <= 1'b0;
            bist_wen   <= 1'b0;
            bist_ren   <= 1'b0;
            bist_men64 <= 1'b0;
            bist_wen64 <= 1'b0;
            bist_ren64 <= 1'b0;
        end else begin
            bist_men   <= marching;
            bist_wen   <= marching & write;
            bist_ren   <= marching & ~write;
            bist_men64 <= marching & low_words;
            bist_wen64 <= marching & low_words & write;
            bist_ren64 <= marching & low_words & ~write;
        end
    end

    always_ff @(posedge clk) begin
        if (marching) begin
            bist_addr <= address;
            bist_data <= value;
        end
    end

    // mode sequence
    // Reset takes the macros out of BIST mode in the same order as a falling bist_en, because every enable must
    // be low in the cycles on both sides of a change of A_BIST_EN.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state      <= IDLE;
            bist_start <= 1'b0;
            bist_mode  <= bist_mode & bist_men;
            bist_quiet <= bist_mode;
        end else begin
            bist_start <= 1'b0;
            case (state)
                IDLE: begin
                    if (enable_q & ~copy_busy) begin
                        state      <= ENTER;
                        bist_start <= 1'b1;
                        bist_quiet <= 1'b1;
                    end
                end
                ENTER: begin
                    if (!enable_q) begin
                        state <= LEAVE;
                    end else begin
                        state     <= MARCH;
                        bist_mode <= 1'b1;
                    end
                end
                MARCH: begin
                    if (!enable_q) begin
                        state <= LEAVE;
                    end else if (march_end) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (!enable_q) begin
                        state <= LEAVE;
                    end else if (drained) begin
                        state <= HOLD;
                    end
                end
                HOLD: begin
                    if (!enable_q) begin
                        state <= LEAVE;
                    end
                end
                LEAVE: begin
                    state     <= CLEAR;
                    bist_mode <= 1'b0;
                end
                // CLEAR, and the unused code
                default: begin
                    state      <= IDLE;
                    bist_quiet <= 1'b0;
                end
            endcase
        end
    end

    // results
    // The error of a read comes three cycles after it, so the march ends once the port has been idle for three
    // cycles.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issued <= 2'd0;
        end else begin
            issued <= {issued[0], bist_men};
        end
    end

    assign drained = (state == DRAIN) & ~bist_men & (issued == 2'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_done <= 1'b0;
        end else if (!enable_q) begin
            bist_done <= 1'b0;
        end else if (drained) begin
            bist_done <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_fail <= 8'd0;
        end else if (bist_start) begin
            bist_fail <= 8'd0;
        end else begin
            bist_fail <= bist_fail | bist_error;
        end
    end

endmodule
