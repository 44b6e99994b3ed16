// ------------------------------------------------------------------------------
// tge_solver_convert.v   Normal equation entries and their float conversion
// ------------------------------------------------------------------------------

module tge_solver_convert (
    input  wire        clk,
    input  wire        phase,
    input  wire        load_valid,
    input  wire [4:0]  load_source,
    input  wire [1:0]  load_scale,
    input  wire        load_clear,
    input  wire        load_final,
    input  wire [6:0]  load_target,
    input  wire [63:0] moment_even,
    input  wire [63:0] moment_odd,
    input  wire [14:0] gain_even,
    input  wire [15:0] slope_even,
    input  wire [14:0] gain_odd,
    input  wire [15:0] slope_odd,
    output reg         write_enable,
    output reg  [6:0]  write_target,
    output reg  [17:0] write_mantissa,
    output reg  [9:0]  write_exponent
);

    localparam [4:0] SOURCE_GAIN  = 5'd17;
    localparam [4:0] SOURCE_SLOPE = 5'd18;

    // ------------------------------------------------------------------------------
    // Control delay
    // ------------------------------------------------------------------------------

    // The moment selected in cycle t reaches the landing register in cycle
    // t + 2 and the adder in cycle t + 3.
    reg [1:0] lane_delay;
    reg [4:0] source_delay [0:1];
    reg [1:0] scale_delay  [0:1];
    reg [2:0] clear_delay;
    reg [3:0] final_delay;
    reg [6:0] target_delay [0:3];

    integer stage;

    always @(posedge clk) begin
        lane_delay      <= {lane_delay[0], phase};
        clear_delay     <= {clear_delay[1:0], load_clear};
        final_delay     <= {final_delay[2:0], load_final & load_valid};
        source_delay[0] <= load_source;
        source_delay[1] <= source_delay[0];
        scale_delay[0]  <= load_scale;
        target_delay[0] <= load_target;
        scale_delay[1]  <= scale_delay[0];
        for (stage = 1; stage < 4; stage = stage + 1) begin
            target_delay[stage] <= target_delay[stage-1];
        end
    end

    // ------------------------------------------------------------------------------
    // Landing registers
    // ------------------------------------------------------------------------------

    // Both lanes' read ports land here, each in the cycles of its own parity.
    // Scale codes 0 to 3 stand for 1, 2, 3 and 6, and the value lands as the
    // two shifted terms of that sum.
    wire        lane   = lane_delay[1];
    wire [4:0]  source = source_delay[1];
    wire [1:0]  scale  = scale_delay[1];

    reg  [63:0] value;

    always @* begin
        if (source == SOURCE_GAIN) begin
            value = {49'd0, lane ? gain_odd : gain_even};
        end else if (source == SOURCE_SLOPE) begin
            value = {{48{lane ? slope_odd[15] : slope_even[15]}}, lane ? slope_odd : slope_even};
        end else begin
            value = lane ? moment_odd : moment_even;
        end
    end

    wire [66:0] single = {{3{value[63]}}, value};

    reg  [66:0] first;
    reg  [66:0] second;

    always @(posedge clk) begin
        first  <= (scale == 2'd0) ? single : (scale == 2'd3) ? single << 2 : single << 1;
        second <= (scale == 2'd2) ? single : (scale == 2'd3) ? single << 1 : 67'd0;
    end

    // ------------------------------------------------------------------------------
    // Combination  acc + scale * value
    // ------------------------------------------------------------------------------

    // The sum circulates through two registers, so a lane adds to the sum it
    // left two cycles before.
    reg  [66:0] sum_new;
    reg  [66:0] sum_old;

    wire [66:0] previous = clear_delay[2] ? 67'd0 : sum_old;

    always @(posedge clk) begin
        sum_new <= previous + first + second;
        sum_old <= sum_new;
    end

    // ------------------------------------------------------------------------------
    // Bit length
    // ------------------------------------------------------------------------------

    wire [66:0] folded = sum_new ^ {67{sum_new[66]}};

    reg [6:0] length;
    integer   bit_index;

    always @* begin
        length = 7'd0;
        for (bit_index = 0; bit_index < 67; bit_index = bit_index + 1) begin
            if (folded[bit_index]) begin
                length = bit_index[6:0] + 7'd1;
            end
        end
    end

    reg [66:0] entry_value;
    reg [6:0]  entry_length;
    reg        entry_take;
    reg [6:0]  entry_target;

    always @(posedge clk) begin
        entry_value  <= sum_new;
        entry_length <= length;
        entry_take   <= final_delay[3];
        entry_target <= target_delay[3];
    end

    // ------------------------------------------------------------------------------
    // Normalization
    // ------------------------------------------------------------------------------

    // One left shift puts the sign bit at bit 66 in both directions of the
    // normalization, and the mantissa is then the top 18 bits.
    wire [66:0] aligned = entry_value << (7'd66 - entry_length);

    always @* begin
        write_enable = entry_take;
        write_target = entry_target;
        if (entry_value == 67'd0) begin
            write_mantissa = 18'd0;
            write_exponent = 10'd0;
        end else begin
            write_mantissa = aligned[66:49];
            write_exponent = {3'd0, entry_length} - 10'd17;
        end
    end

endmodule
