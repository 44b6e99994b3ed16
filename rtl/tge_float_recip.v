// ------------------------------------------------------------------------------
// tge_float_recip.v   Solver reciprocal, table seed and one Newton step
// ------------------------------------------------------------------------------

module tge_float_recip (
    input  wire        clk,
    input  wire [17:0] mantissa,
    input  wire [9:0]  exponent,
    output reg  [17:0] result_mantissa,
    output reg  [11:0] result_exponent
);

    // ------------------------------------------------------------------------------
    // Seed table
    // ------------------------------------------------------------------------------

    // Only positive pivots are inverted, so bit 16 is set and the index is
    // the next six bits. Entry i holds floor(2^25 / (2 (64 + i) + 1)).
    reg [17:0] seed;

    always @* begin
        case (mantissa[15:10])
            6'd0 :   seed = 18'd260111;
            6'd1 :   seed = 18'd256140;
            6'd2 :   seed = 18'd252288;
            6'd3 :   seed = 18'd248551;
            6'd4 :   seed = 18'd244922;
            6'd5 :   seed = 18'd241398;
            6'd6 :   seed = 18'd237974;
            6'd7 :   seed = 18'd234646;
            6'd8 :   seed = 18'd231409;
            6'd9 :   seed = 18'd228261;
            6'd10:   seed = 18'd225197;
            6'd11:   seed = 18'd222214;
            6'd12:   seed = 18'd219310;
            6'd13:   seed = 18'd216480;
            6'd14:   seed = 18'd213722;
            6'd15:   seed = 18'd211034;
            6'd16:   seed = 18'd208412;
            6'd17:   seed = 18'd205855;
            6'd18:   seed = 18'd203360;
            6'd19:   seed = 18'd200924;
            6'd20:   seed = 18'd198546;
            6'd21:   seed = 18'd196224;
            6'd22:   seed = 18'd193956;
            6'd23:   seed = 18'd191739;
            6'd24:   seed = 18'd189573;
            6'd25:   seed = 18'd187454;
            6'd26:   seed = 18'd185383;
            6'd27:   seed = 18'd183357;
            6'd28:   seed = 18'd181375;
            6'd29:   seed = 18'd179435;
            6'd30:   seed = 18'd177536;
            6'd31:   seed = 18'd175677;
            6'd32:   seed = 18'd173857;
            6'd33:   seed = 18'd172074;
            6'd34:   seed = 18'd170327;
            6'd35:   seed = 18'd168615;
            6'd36:   seed = 18'd166937;
            6'd37:   seed = 18'd165292;
            6'd38:   seed = 18'd163680;
            6'd39:   seed = 18'd162098;
            6'd40:   seed = 18'd160547;
            6'd41:   seed = 18'd159025;
            6'd42:   seed = 18'd157532;
            6'd43:   seed = 18'd156067;
            6'd44:   seed = 18'd154628;
            6'd45:   seed = 18'd153216;
            6'd46:   seed = 18'd151830;
            6'd47:   seed = 18'd150468;
            6'd48:   seed = 18'd149130;
            6'd49:   seed = 18'd147816;
            6'd50:   seed = 18'd146525;
            6'd51:   seed = 18'd145257;
            6'd52:   seed = 18'd144010;
            6'd53:   seed = 18'd142784;
            6'd54:   seed = 18'd141579;
            6'd55:   seed = 18'd140395;
            6'd56:   seed = 18'd139230;
            6'd57:   seed = 18'd138084;
            6'd58:   seed = 18'd136956;
            6'd59:   seed = 18'd135847;
            6'd60:   seed = 18'd134756;
            6'd61:   seed = 18'd133682;
            6'd62:   seed = 18'd132626;
            6'd63:   seed = 18'd131586;
        endcase
    end

    reg [16:0] magnitude;
    reg [17:0] seed_stage1;
    reg [9:0]  exponent_stage1;

    always @(posedge clk) begin
        magnitude       <= mantissa[16:0];
        seed_stage1     <= seed;
        exponent_stage1 <= exponent;
    end

    // ------------------------------------------------------------------------------
    // Residual 2^34 - m r0
    // ------------------------------------------------------------------------------

    // The residual stays below 2^27 in magnitude, so 28 bits of -m r0 hold
    // it exactly. The multiplier forms m (-r0 - 1) + m.
    wire [27:0] residual_sum;
    wire [27:0] residual_carry;

    tge_solver_multiplier #(
        .A_WIDTH (18),
        .B_WIDTH (20),
        .WIDTH   (28)
    ) u_residual (
        .clk        (clk),
        .a          ({1'b0, magnitude}),
        .a_negative (19'd0),
        .b          ({2'b11, ~seed_stage1}),
        .addend     ({11'd0, magnitude}),
        .sum        (residual_sum),
        .carry      (residual_carry)
    );

    reg [17:0] seed_stage2;
    reg [9:0]  exponent_stage2;
    reg [17:0] seed_stage3;
    reg [9:0]  exponent_stage3;
    reg [27:0] residual;

    always @(posedge clk) begin
        seed_stage2     <= seed_stage1;
        exponent_stage2 <= exponent_stage1;
        residual        <= residual_sum + residual_carry;
        seed_stage3     <= seed_stage2;
        exponent_stage3 <= exponent_stage2;
    end

    // ------------------------------------------------------------------------------
    // Newton step r0 + ((r0 residual) >>> 34)
    // ------------------------------------------------------------------------------

    wire [51:0] step_sum;
    wire [51:0] step_carry;

    tge_solver_multiplier #(
        .A_WIDTH (28),
        .B_WIDTH (20),
        .WIDTH   (52)
    ) u_step (
        .clk        (clk),
        .a          (residual),
        .a_negative (29'd0),
        .b          ({2'b00, seed_stage3}),
        .addend     ({seed_stage3, 34'd0}),
        .sum        (step_sum),
        .carry      (step_carry)
    );

    reg [9:0] exponent_stage4;

    always @(posedge clk) begin
        exponent_stage4 <= exponent_stage3;
    end

    // ------------------------------------------------------------------------------
    // Normalization
    // ------------------------------------------------------------------------------

    // The refined value r1 lies between 131,070 and 262,128, so it has 17 or
    // 18 bits.
    wire [51:0] refined  = step_sum + step_carry;
    wire [17:0] estimate = refined[51:34];
    wire [11:0] base     = -12'd34 - {{2{exponent_stage4[9]}}, exponent_stage4};

    always @* begin
        if (estimate[17]) begin
            result_mantissa = {1'b0, estimate[17:1]};
            result_exponent = base + 12'd1;
        end else begin
            result_mantissa = estimate;
            result_exponent = base;
        end
    end

endmodule
