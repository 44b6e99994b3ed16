// ------------------------------------------------------------------------------
// tge_outres.v   Output resampler, four samples a cycle
// ------------------------------------------------------------------------------

module tge_outres #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        reset,
    input  wire [11:0] tick,
    input  wire [2:0]  proc_tag,

    output reg  [3:0]  coef_sel,
    input  wire [29:0] coef_c0,
    input  wire [19:0] coef_c1,
    input  wire [11:0] coef_c2,
    input  wire [15:0] coef_g0,
    input  wire [15:0] coef_g1,

    output reg         bank_re,
    output reg  [1:0]  bank_rlane,
    output reg  [6:0]  bank_raddr,
    input  wire [63:0] bank_rdata,

    output reg         out_valid,
    output reg         out_start,
    output reg  [2:0]  out_tag,
    output reg  [39:0] out_data
);

    // ------------------------------------------------------------------------------
    // Timetable
    // ------------------------------------------------------------------------------

    // Values of tick_q, which lags tick by one cycle. Group g (block samples
    // 4g to 4g + 3) has its phase in cycle START + 8 + g, its window select
    // two cycles later and leaves in START + 21 + g, which is tick 2369 + g.
    localparam [11:0] FINAL_START = 12'd2347;
    localparam [11:0] VALID_FIRST = 12'd2367;
    localparam [11:0] VALID_LAST  = 12'd3326;

    // Slots of the 60-cycle segment period, counted from START + 1
    localparam [5:0] FETCH_SLOT      = 6'd0;
    localparam [5:0] PHASE_LOAD_SLOT = 6'd6;
    localparam [5:0] LANE_FIRST_SLOT = 6'd7;
    localparam [5:0] GAIN_LOAD_SLOT  = 6'd14;
    localparam [5:0] LAST_SLOT       = 6'd59;

    // ------------------------------------------------------------------------------
    // Entry registers
    // ------------------------------------------------------------------------------

    reg [11:0] tick_q;
    reg [2:0]  tag_q;
    reg [29:0] coef_c0_q;
    reg [19:0] coef_c1_q;
    reg [11:0] coef_c2_q;
    reg [14:0] coef_g0_q;
    reg [15:0] coef_g1_q;

    always @(posedge clk) begin
        tick_q    <= tick;
        tag_q     <= proc_tag;
        coef_c0_q <= coef_c0;
        coef_c1_q <= coef_c1;
        coef_c2_q <= coef_c2;
        coef_g0_q <= coef_g0[14:0];
        coef_g1_q <= coef_g1;
    end

    // ------------------------------------------------------------------------------
    // Segment schedule
    // ------------------------------------------------------------------------------

    wire start = (tick_q == FINAL_START);

    reg       active;
    reg       read_start;
    reg [5:0] slot;
    reg [4:0] segment;

    wire in_block   = active & ~segment[4];
    wire fetch      = in_block & (slot == FETCH_SLOT);
    wire phase_load = in_block & (slot == PHASE_LOAD_SLOT);
    wire lane_first = in_block & (slot == LANE_FIRST_SLOT) & (segment[1:0] == 2'd0);
    wire gain_load  = in_block & (slot == GAIN_LOAD_SLOT);
    wire block_end  = active & segment[4] & (slot == PHASE_LOAD_SLOT);

    always @(posedge clk) begin
        if (reset) begin
            active     <= 1'b0;
            read_start <= 1'b0;
        end else begin
            read_start <= start;
            if (start) begin
                active <= 1'b1;
            end else if (block_end) begin
                active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            slot    <= 6'd0;
            segment <= 5'd0;
        end else if (active) begin
            if (slot == LAST_SLOT) begin
                slot    <= 6'd0;
                segment <= segment + 5'd1;
            end else begin
                slot    <= slot + 6'd1;
            end
        end
        if (fetch) begin
            coef_sel <= segment[3:0];
        end
    end

    // ------------------------------------------------------------------------------
    // Bank reads
    // ------------------------------------------------------------------------------

    // The block is read as one stream of 484 words, lane by lane, words 0 to
    // 119 of lanes 0 to 2 and 0 to 123 of the last lane. After a burst of
    // five, word w reaches the window as group 2 (w - 4) is selected.
    reg              reading;
    reg [2:0]        burst;
    reg signed [2:0] credit;
    reg              fetch_s1;
    reg              fetch_s2;
    reg              fetch_s3;
    reg              zero_s1;
    reg              zero_s2;
    reg              zero_s3;

    wire       lane_end   = (bank_raddr == 7'd119) && (bank_rlane != LANES - 1);
    wire [1:0] issue_lane = read_start ? 2'd0 : (lane_end ? bank_rlane + 2'd1 : bank_rlane);
    wire [6:0] issue_word = (read_start | lane_end) ? 7'd0 : bank_raddr + 7'd1;
    wire       issue      = read_start | (reading & ((burst != 3'd0) | ~credit[2]));
    wire       last_word  = (issue_lane == LANES - 1) && (issue_word == 7'd123);

    // The first two words of lane 0 and the last two of the last lane are
    // never written; they read as zero.
    wire issue_zero = ((issue_lane == 2'd0) && (issue_word < 7'd2)) ||
                      ((issue_lane == LANES - 1) && (issue_word > 7'd121));

    always @(posedge clk) begin
        if (reset) begin
            reading <= 1'b0;
            bank_re <= 1'b0;
        end else begin
            bank_re <= issue & ~issue_zero;
            if (read_start) begin
                reading <= 1'b1;
            end else if (issue && last_word) begin
                reading <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            bank_rlane <= issue_lane;
            bank_raddr <= issue_word;
        end
        if (read_start) begin
            burst  <= 3'd4;
            credit <= 3'sd2;
        end else if (issue) begin
            burst  <= burst - {2'b00, burst != 3'd0};
            credit <= credit - 3'sd1;
        end else if (reading) begin
            credit <= credit + 3'sd1;
        end
        fetch_s1 <= issue;
        fetch_s2 <= fetch_s1;
        fetch_s3 <= fetch_s2;
        zero_s1  <= issue_zero;
        zero_s2  <= zero_s1;
        zero_s3  <= zero_s2;
    end

    // ------------------------------------------------------------------------------
    // Sample window
    // ------------------------------------------------------------------------------

    // Five words, the newest at the top. For group g the window starts at
    // bank position 8 floor(g / 2), so x(-1) of sample 4g + m lies at
    // d + m + 15 + 4 (g mod 2), where d = n - t.
    reg [319:0] window;

    always @(posedge clk) begin
        if (fetch_s3) begin
            window <= {zero_s3 ? 64'd0 : bank_rdata, window[319:64]};
        end
    end

    // ------------------------------------------------------------------------------
    // Gain coefficients of the segment in the gain stage
    // ------------------------------------------------------------------------------

    reg [14:0] g0_active;
    reg [15:0] g1_active;

    always @(posedge clk) begin
        if (gain_load) begin
            g0_active <= coef_g0_q;
            g1_active <= coef_g1_q;
        end
    end

    // ------------------------------------------------------------------------------
    // Rate limit
    // ------------------------------------------------------------------------------

    // e is d of the previous group's last sample. Each sample moves d by at
    // most one toward its polynomial value, so sample m of a group lies
    // within m + 1 of e. Every target is compared with e in parallel, and a
    // one-hot chain picks the outcome, so the loop through e is one compare
    // and four select levels. At a lane's first sample e is loaded with that
    // sample's target, which turns its step into no step.
    reg signed [4:0] e;

    // Candidate offsets e + 15 + 4 (g mod 2) + c for c = -1 to 7, and
    // candidate values e + c for c = -4 to 4. The slot counter has the
    // parity of g in this stage, since a segment has an even number of slots.
    wire [5:0]  offset_base = {e[4], e} + 6'd14 + {3'b000, slot[0], 2'b00};
    wire [53:0] offset_candidate;
    wire [44:0] e_candidate;

    genvar c;

    generate
        for (c = 0; c < 9; c = c + 1) begin : candidate
            assign offset_candidate[6*c +: 6] = offset_base + c;
            assign e_candidate[5*c +: 5]      = e + c - 4;
        end
    endgenerate

    // Targets less k, stored for k = -m to m at entry m * m + k + m
    reg [79:0] target_q;
    reg [31:0] mu_s1;
    reg [23:0] offset_q;
    reg [31:0] mu_s2;

    wire [79:0] target_next;
    wire [31:0] mu_next;
    wire [23:0] offset_next;
    wire [4:0]  e_next;
    wire [4:0]  lane_first_target;
    wire [39:0] y;

    always @(posedge clk) begin
        target_q <= target_next;
        mu_s1    <= mu_next;
        offset_q <= offset_next;
        mu_s2    <= mu_s1;
        e        <= lane_first ? lane_first_target : e_next;
    end

    // ------------------------------------------------------------------------------
    // Datapaths
    // ------------------------------------------------------------------------------

    genvar m;
    genvar i;

    generate
        for (m = 0; m < 4; m = m + 1) begin : datapath

            // Phase of sample 4g + m
            wire signed [29:0] phi;

            tge_phase_poly #(
                .STEP   (4),
                .OFFSET (m)
            ) u_phase (
                .clk  (clk),
                .load (phase_load),
                .c0   (coef_c0_q),
                .c1   (coef_c1_q),
                .c2   (coef_c2_q),
                .phi  (phi)
            );

            wire signed [5:0] whole  = phi[29:24];
            wire signed [4:0] target = (whole < -6'sd15) ? -5'sd15 : (whole > 6'sd14) ? 5'sd14 : whole[4:0];

            assign mu_next[8*m +: 8] = phi[23:16];

            if (m == 0) begin : lane_start
                assign lane_first_target = target;
            end

            // Saturating to -16 .. 15 keeps every comparison with e
            for (i = 0; i <= 2 * m; i = i + 1) begin : shifted
                wire signed [5:0] value = target - (i - m);
                assign target_next[5*(m*m+i) +: 5] = (value < -6'sd16) ? 5'h10 : (value > 6'sd15) ? 5'h0F : value[4:0];
            end

            // Comparisons with e
            wire [2*m:0] above;
            wire [2*m:0] equal;
            wire [2*m:0] below;

            for (i = 0; i <= 2 * m; i = i + 1) begin : compare
                wire signed [4:0] shifted_target = target_q[5*(m*m+i) +: 5];
                assign above[i] = shifted_target > e;
                assign equal[i] = shifted_target == e;
                assign below[i] = shifted_target < e;
            end

            // One-hot position of d - e, bit i for d - e = i - m - 1
            wire [2*m:0]   previous;
            wire [2*m+2:0] hot;

            if (m == 0) begin : chain_start
                assign previous = 1'b1;
            end else begin : chain_link
                assign previous = datapath[m-1].hot;
            end

            for (i = 0; i <= 2 * m + 2; i = i + 1) begin : position
                wire up;
                wire stay;
                wire down;
                if (i >= 2) begin : from_below
                    assign up = previous[i-2] & above[i-2];
                end else begin : no_up
                    assign up = 1'b0;
                end
                if (i >= 1 && i <= 2 * m + 1) begin : from_same
                    assign stay = previous[i-1] & equal[i-1];
                end else begin : no_stay
                    assign stay = 1'b0;
                end
                if (i <= 2 * m) begin : from_above
                    assign down = previous[i] & below[i];
                end else begin : no_down
                    assign down = 1'b0;
                end
                assign hot[i] = up | stay | down;
            end

            // Window offset of x(-1)
            reg [5:0] offset;
            integer   term;

            always @(*) begin
                offset = 6'd0;
                for (term = 0; term <= 2 * m + 2; term = term + 1) begin
                    offset = offset | ({6{hot[term]}} & offset_candidate[6*term +: 6]);
                end
            end

            assign offset_next[6*m +: 6] = offset;

            // Gain of sample 4g + m
            wire signed [16:0] gain;

            tge_gain_poly #(
                .STEP   (4),
                .OFFSET (m)
            ) u_gain (
                .clk      (clk),
                .load     (gain_load),
                .start_g1 (coef_g1_q),
                .g0       (g0_active),
                .g1       (g1_active),
                .gain     (gain)
            );

            // The extra tap register keeps the window fan-out to four
            // datapaths out of the coefficient adders' cycle.
            tge_farrow #(
                .TAP_STAGE (1)
            ) u_farrow (
                .clk    (clk),
                .window (window),
                .offset (offset_q[6*m +: 6]),
                .mu     (mu_s2[8*m +: 8]),
                .gain   (gain),
                .y      (y[10*m +: 10])
            );
        end
    endgenerate

    // d of the group's last sample
    reg [4:0] e_select;
    integer   choice;

    always @(*) begin
        e_select = 5'd0;
        for (choice = 0; choice < 9; choice = choice + 1) begin
            e_select = e_select | ({5{datapath[3].hot[choice]}} & e_candidate[5*choice +: 5]);
        end
    end

    assign e_next = e_select;

    // ------------------------------------------------------------------------------
    // Output stream
    // ------------------------------------------------------------------------------

    wire valid_next = (tick_q >= VALID_FIRST) && (tick_q <= VALID_LAST);

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_start <= 1'b0;
            out_tag   <= 3'd0;
            out_data  <= 40'd0;
        end else begin
            out_valid <= valid_next;
            out_start <= (tick_q == VALID_FIRST);
            out_tag   <= valid_next ? tag_q : 3'd0;
            out_data  <= valid_next ? y : 40'd0;
        end
    end

endmodule
