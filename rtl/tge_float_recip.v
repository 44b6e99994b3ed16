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
    reg [18:0] seed_negative;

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

    always @* begin
        case (mantissa[15:10])
            6'd0 :   seed_negative = 19'h407f1;
            6'd1 :   seed_negative = 19'h41774;
            6'd2 :   seed_negative = 19'h42680;
            6'd3 :   seed_negative = 19'h43519;
            6'd4 :   seed_negative = 19'h44346;
            6'd5 :   seed_negative = 19'h4510a;
            6'd6 :   seed_negative = 19'h45e6a;
            6'd7 :   seed_negative = 19'h46b6a;
            6'd8 :   seed_negative = 19'h4780f;
            6'd9 :   seed_negative = 19'h4845b;
            6'd10:   seed_negative = 19'h49053;
            6'd11:   seed_negative = 19'h49bfa;
            6'd12:   seed_negative = 19'h4a752;
            6'd13:   seed_negative = 19'h4b260;
            6'd14:   seed_negative = 19'h4bd26;
            6'd15:   seed_negative = 19'h4c7a6;
            6'd16:   seed_negative = 19'h4d1e4;
            6'd17:   seed_negative = 19'h4dbe1;
            6'd18:   seed_negative = 19'h4e5a0;
            6'd19:   seed_negative = 19'h4ef24;
            6'd20:   seed_negative = 19'h4f86e;
            6'd21:   seed_negative = 19'h50180;
            6'd22:   seed_negative = 19'h50a5c;
            6'd23:   seed_negative = 19'h51305;
            6'd24:   seed_negative = 19'h51b7b;
            6'd25:   seed_negative = 19'h523c2;
            6'd26:   seed_negative = 19'h52bd9;
            6'd27:   seed_negative = 19'h533c3;
            6'd28:   seed_negative = 19'h53b81;
            6'd29:   seed_negative = 19'h54315;
            6'd30:   seed_negative = 19'h54a80;
            6'd31:   seed_negative = 19'h551c3;
            6'd32:   seed_negative = 19'h558df;
            6'd33:   seed_negative = 19'h55fd6;
            6'd34:   seed_negative = 19'h566a9;
            6'd35:   seed_negative = 19'h56d59;
            6'd36:   seed_negative = 19'h573e7;
            6'd37:   seed_negative = 19'h57a54;
            6'd38:   seed_negative = 19'h580a0;
            6'd39:   seed_negative = 19'h586ce;
            6'd40:   seed_negative = 19'h58cdd;
            6'd41:   seed_negative = 19'h592cf;
            6'd42:   seed_negative = 19'h598a4;
            6'd43:   seed_negative = 19'h59e5d;
            6'd44:   seed_negative = 19'h5a3fc;
            6'd45:   seed_negative = 19'h5a980;
            6'd46:   seed_negative = 19'h5aeea;
            6'd47:   seed_negative = 19'h5b43c;
            6'd48:   seed_negative = 19'h5b976;
            6'd49:   seed_negative = 19'h5be98;
            6'd50:   seed_negative = 19'h5c3a3;
            6'd51:   seed_negative = 19'h5c897;
            6'd52:   seed_negative = 19'h5cd76;
            6'd53:   seed_negative = 19'h5d240;
            6'd54:   seed_negative = 19'h5d6f5;
            6'd55:   seed_negative = 19'h5db95;
            6'd56:   seed_negative = 19'h5e022;
            6'd57:   seed_negative = 19'h5e49c;
            6'd58:   seed_negative = 19'h5e904;
            6'd59:   seed_negative = 19'h5ed59;
            6'd60:   seed_negative = 19'h5f19c;
            6'd61:   seed_negative = 19'h5f5ce;
            6'd62:   seed_negative = 19'h5f9ee;
            6'd63:   seed_negative = 19'h5fdfe;
        endcase
    end

    reg [16:0] magnitude;
    reg [17:0] seed_stage1;
    reg [18:0] minus_seed_stage1;
    reg [9:0]  exponent_stage1;

    always @(posedge clk) begin
        magnitude         <= mantissa[16:0];
        seed_stage1       <= seed;
        minus_seed_stage1 <= seed_negative;
        exponent_stage1   <= exponent;
    end

    // ------------------------------------------------------------------------------
    // Residual 2^34 - m r0
    // ------------------------------------------------------------------------------

    // The residual stays below 2^27 in magnitude, so 28 bits of -m r0 hold
    // it exactly. The table gives -r0 as the multiplicand and r0 as its
    // negation.
    wire [27:0] residual_sum;
    wire [27:0] residual_carry;

    tge_solver_multiplier #(
        .A_WIDTH  (19),
        .B_WIDTH  (18),
        .WIDTH    (28),
        .NEGATIVE (1),
        .ADDEND   (0)
    ) u_residual (
        .clk        (clk),
        .a          (minus_seed_stage1),
        .a_negative ({2'b00, seed_stage1}),
        .b          ({1'b0, magnitude}),
        .addend     (28'd0),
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
