// ------------------------------------------------------------------------------
// clock_gate_count.sv   Clock gate cells that count their open edges
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

// ------------------------------------------------------------------------------
// Main clock
// ------------------------------------------------------------------------------

// Second top beside tge_tb
module clock_gate_count_clock;

  longint unsigned edges = 0;

  always @(posedge tge_tb.clk)
    if (tge_tb.clk === 1'b1)
      edges++;

  final $display("CLOCK_COUNT %0d %0.3f", edges, $realtime);

endmodule

// ------------------------------------------------------------------------------
// Gate with counters
// ------------------------------------------------------------------------------

module clock_gate_count (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // Latch open while CLK is low
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

  longint unsigned clock_edges   = 0;
  longint unsigned open_edges    = 0;
  longint unsigned unknown_edges = 0;

  // A rise from 0 to X is not an edge, so only a CLK that reaches 1 counts.
  always @(posedge CLK)
    if (CLK === 1'b1) begin
      clock_edges++;
      if (enable_latch === 1'b1)
        open_edges++;
      else if (enable_latch !== 1'b0)
        unknown_edges++;
    end

  final $display("GATE_COUNT %m %0d %0d %0d", clock_edges, open_edges, unknown_edges);

endmodule

// ------------------------------------------------------------------------------
// Kit cells, RVT names of the simulation copy
// ------------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  clock_gate_count counter (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  clock_gate_count counter (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  clock_gate_count counter (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  clock_gate_count counter (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
