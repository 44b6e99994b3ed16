// ------------------------------------------------------------------------------
// tge_interp.v   Farrow interpolator of one lane
// ------------------------------------------------------------------------------

module tge_interp #(
    parameter LANE  = 0,
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        reset,
    input  wire [11:0] tick,

    input  wire [31:0] cfg_phase,
    input  wire [19:0] cfg_freq,
    input  wire [14:0] cfg_gain,

    input  wire        coef_we,
    input  wire [1:0]  coef_index,
    input  wire [29:0] coef_c0,
    input  wire [19:0] coef_c1,
    input  wire [11:0] coef_c2,
    input  wire [15:0] coef_g0,
    input  wire [15:0] coef_g1,

    output reg         bank_re,
    output reg  [6:0]  bank_raddr,
    input  wire [63:0] bank_rdata,

    output reg         y_valid,
    output wire [9:0]  y_data
);

    // ------------------------------------------------------------------------------
    // Timetable
    // ------------------------------------------------------------------------------

    // Values of tick_q, which lags tick by one cycle. A pass whose first
    // sample leaves in tick Y starts its bank reads at tick_q = Y - 15.
    localparam [11:0] PASS1_START       = 12'd2;
    localparam [11:0] PASS2_START       = 12'd1170;
    localparam [11:0] PASS1_VALID_FIRST = 12'd15;
    localparam [11:0] PASS1_VALID_LAST  = 12'd974;
    localparam [11:0] PASS2_VALID_FIRST = 12'd1183;
    localparam [11:0] PASS2_VALID_LAST  = 12'd2142;

    localparam integer LANE_START   = 960 * LANE;
    localparam integer SEGMENT      = 240;
    localparam signed [33:0] PHASE_LIMIT = 34'sd251658240;

    // ------------------------------------------------------------------------------
    // Entry registers
    // ------------------------------------------------------------------------------

    reg [11:0]        tick_q;
    reg signed [31:0] phase_q;
    reg signed [19:0] freq_q;
    reg [14:0]        gain_q;
    reg               coef_we_q;
    reg [1:0]         coef_index_q;
    reg [29:0]        coef_c0_q;
    reg [19:0]        coef_c1_q;
    reg [11:0]        coef_c2_q;
    reg [14:0]        coef_g0_q;
    reg [15:0]        coef_g1_q;

    always @(posedge clk) begin
        tick_q       <= tick;
        phase_q      <= cfg_phase;
        freq_q       <= cfg_freq;
        gain_q       <= cfg_gain;
        coef_we_q    <= coef_we;
        coef_index_q <= coef_index;
        coef_c0_q    <= coef_c0;
        coef_c1_q    <= coef_c1;
        coef_c2_q    <= coef_c2;
        coef_g0_q    <= coef_g0[14:0];
        coef_g1_q    <= coef_g1;
    end

    // ------------------------------------------------------------------------------
    // Pass 2 coefficient table
    // ------------------------------------------------------------------------------

    reg [4*30-1:0] table_c0;
    reg [4*20-1:0] table_c1;
    reg [4*12-1:0] table_c2;
    reg [4*15-1:0] table_g0;
    reg [4*16-1:0] table_g1;

    integer entry;

    always @(posedge clk) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (coef_we_q && coef_index_q == entry) begin
                table_c0[30*entry +: 30] <= coef_c0_q;
                table_c1[20*entry +: 20] <= coef_c1_q;
                table_c2[12*entry +: 12] <= coef_c2_q;
                table_g0[15*entry +: 15] <= coef_g0_q;
                table_g1[16*entry +: 16] <= coef_g1_q;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Pass start
    // ------------------------------------------------------------------------------

    wire start_pass1 = (tick_q == PASS1_START);
    wire start_pass2 = (tick_q == PASS2_START);
    wire start       = start_pass1 | start_pass2;

    // Pass 1 phase at the lane's first sample. The bank reads need only its
    // whole part in this cycle; the phase register adds its two terms over
    // two cycles.
    wire signed [33:0] lane_phase  = freq_q * LANE_START;
    wire signed [33:0] start_phase = phase_q + lane_phase;

    wire signed [9:0] pass1_whole = start_phase[33:24];
    wire signed [5:0] pass2_whole = table_c0[29:24];

    // First bank word that the first sample can read. Later samples never
    // read below it, because n only moves forward and stays within j - 15.
    function [1:0] first_word;
        input signed [9:0] whole;
        begin
            if (whole < -10'sd7) begin
                first_word = 2'd0;
            end else if (whole < 10'sd1) begin
                first_word = 2'd1;
            end else if (whole < 10'sd9) begin
                first_word = 2'd2;
            end else begin
                first_word = 2'd3;
            end
        end
    endfunction

    wire [1:0] start_word = start_pass2 ? first_word({{4{pass2_whole[5]}}, pass2_whole}) : first_word(pass1_whole);

    reg       pass2;
    reg [1:0] start_word_q;
    reg [2:0] start_delay;

    always @(posedge clk) begin
        if (start_pass1) begin
            pass2 <= 1'b0;
        end else if (start_pass2) begin
            pass2 <= 1'b1;
        end
    end

    always @(posedge clk) begin
        start_delay <= {start_delay[1:0], start};
        if (start) begin
            start_word_q <= start_word;
        end
    end

    // ------------------------------------------------------------------------------
    // Bank reads
    // ------------------------------------------------------------------------------

    // The first five words come in a burst. After it, word w is read so that
    // it reaches the window just as sample 8 (w - 4) is selected. credit is
    // the number of cycles by which the next word is ahead of that pace.
    reg              reading;
    reg [2:0]        burst;
    reg signed [6:0] credit;
    reg              fetch_s1;
    reg              fetch_s2;
    reg              fetch_s3;
    reg              zero_s1;
    reg              zero_s2;
    reg              zero_s3;

    wire [6:0] issue_word = start ? {5'd0, start_word} : bank_raddr + 7'd1;
    wire       issue      = start | (reading & ((burst != 3'd0) | ~credit[6]));

    // Words 0 and 1 of lane 0 and words 122 and 123 of the last lane are
    // never written; they read as zero.
    wire issue_zero = ((LANE == 0) && (issue_word < 7'd2)) || ((LANE == LANES - 1) && (issue_word > 7'd121));

    always @(posedge clk) begin
        if (reset) begin
            reading <= 1'b0;
            bank_re <= 1'b0;
        end else begin
            bank_re <= issue & ~issue_zero;
            if (start) begin
                reading <= 1'b1;
            end else if (issue && issue_word == 7'd123) begin
                reading <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            bank_raddr <= issue_word;
        end
        if (start) begin
            burst  <= 3'd4;
        end else if (start_delay[0]) begin
            burst  <= 3'd3;
            credit <= 7'd17 - {2'b00, start_word_q, 3'b000};
        end else if (issue) begin
            burst  <= burst - {2'b00, burst != 3'd0};
            credit <= credit - 7'sd7;
        end else if (reading) begin
            credit <= credit + 7'sd1;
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

    // Five words, the newest at the top
    reg [319:0] window;

    always @(posedge clk) begin
        if (fetch_s3) begin
            window <= {zero_s3 ? 64'd0 : bank_rdata, window[319:64]};
        end
    end

    // ------------------------------------------------------------------------------
    // Phase polynomial
    // ------------------------------------------------------------------------------

    reg               running;
    reg [1:0]         phase_segment;
    reg [7:0]         sample_count;
    reg signed [33:0] pass1_phase;

    wire       segment_end    = running & (sample_count == 8'd239);
    wire       phase_load     = start_delay[2] | (segment_end & (phase_segment != 2'd3));
    wire [1:0] next_segment   = start_delay[2] ? 2'd0 : phase_segment + 2'd1;

    wire signed [29:0] pass1_c0 = (pass1_phase > PHASE_LIMIT) ? PHASE_LIMIT[29:0] :
                                  (pass1_phase < -PHASE_LIMIT) ? -PHASE_LIMIT[29:0] : pass1_phase[29:0];

    wire [29:0] load_c0 = pass2 ? table_c0[30*next_segment +: 30] : pass1_c0;
    wire [19:0] load_c1 = pass2 ? table_c1[20*next_segment +: 20] : freq_q;
    wire [11:0] load_c2 = pass2 ? table_c2[12*next_segment +: 12] : 12'd0;

    always @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
        end else if (phase_load) begin
            running <= 1'b1;
        end else if (segment_end) begin
            running <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (phase_load) begin
            sample_count  <= 8'd0;
            phase_segment <= next_segment;
        end else begin
            sample_count  <= sample_count + 8'd1;
        end
        if (start_pass1) begin
            pass1_phase <= lane_phase;
        end else if (start_delay[0] && !pass2) begin
            pass1_phase <= pass1_phase + phase_q;
        end else if (phase_load) begin
            pass1_phase <= pass1_phase + freq_q * SEGMENT;
        end
    end

    wire signed [29:0] phi;

    tge_phase_poly #(
        .STEP   (1),
        .OFFSET (0)
    ) u_phase (
        .clk  (clk),
        .load (phase_load),
        .c0   (load_c0),
        .c1   (load_c1),
        .c2   (load_c2),
        .phi  (phi)
    );

    // ------------------------------------------------------------------------------
    // Read position
    // ------------------------------------------------------------------------------

    // d is n - j. The rate limit moves it by at most one per sample toward
    // the polynomial's value, which is first limited to the clamp range.
    // window_base is j + 47 - 8 (newest word), so offset = d + window_base.
    reg               first;
    reg signed [4:0]  d;
    reg [5:0]         window_base;
    reg [5:0]         offset;
    reg [7:0]         mu;

    wire signed [5:0] whole    = phi[29:24];
    wire signed [4:0] d_target = (whole < -6'sd15) ? -5'sd15 : (whole > 6'sd14) ? 5'sd14 : whole[4:0];
    wire signed [4:0] d_step   = (d_target > d) ? d + 5'sd1 : (d_target < d) ? d - 5'sd1 : d;
    wire signed [4:0] d_next   = first ? d_target : d_step;

    always @(posedge clk) begin
        first  <= start_delay[2];
        d      <= d_next;
        offset <= {d_next[4], d_next} + window_base;
        mu     <= phi[23:16];
        if (start_delay[2]) begin
            window_base <= 6'd39 - {1'b0, start_word_q, 3'b000};
        end else begin
            window_base <= window_base + 6'd1 - {2'b00, fetch_s2, 3'b000};
        end
    end

    // ------------------------------------------------------------------------------
    // Gain polynomial
    // ------------------------------------------------------------------------------

    // The gain is needed seven cycles after the phase of the same sample
    reg [5:0] phase_load_delay;
    reg [1:0] gain_segment;

    wire gain_load = phase_load_delay[5];

    always @(posedge clk) begin
        phase_load_delay <= {phase_load_delay[4:0], phase_load};
        if (start) begin
            gain_segment <= 2'd3;
        end else if (gain_load) begin
            gain_segment <= gain_segment + 2'd1;
        end
    end

    wire [14:0] gain_g0 = pass2 ? table_g0[15*gain_segment +: 15] : gain_q;
    wire [15:0] gain_g1 = pass2 ? table_g1[16*gain_segment +: 16] : 16'd0;

    wire signed [16:0] gain;

    tge_gain_poly #(
        .STEP   (1),
        .OFFSET (0)
    ) u_gain (
        .clk      (clk),
        .load     (gain_load),
        .start_g1 (gain_g1),
        .g0       (gain_g0),
        .g1       (gain_g1),
        .gain     (gain)
    );

    // ------------------------------------------------------------------------------
    // Interpolation
    // ------------------------------------------------------------------------------

    tge_farrow u_farrow (
        .clk    (clk),
        .window (window),
        .offset (offset),
        .mu     (mu),
        .gain   (gain),
        .y      (y_data)
    );

    always @(posedge clk) begin
        if (reset) begin
            y_valid <= 1'b0;
        end else begin
            y_valid <= ((tick_q >= PASS1_VALID_FIRST) && (tick_q <= PASS1_VALID_LAST)) ||
                       ((tick_q >= PASS2_VALID_FIRST) && (tick_q <= PASS2_VALID_LAST));
        end
    end

endmodule
