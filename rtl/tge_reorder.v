// ------------------------------------------------------------------------------
// tge_reorder.v   Posterior window reorder into step order
// ------------------------------------------------------------------------------

module tge_reorder (
    input  wire       clk,
    input  wire       reset,
    input  wire       in_valid,
    input  wire [9:0] in_t,
    input  wire [9:0] in_y,
    input  wire [5:0] in_q,
    output reg        out_valid,
    output reg  [9:0] out_t,
    output reg  [9:0] out_y,
    output reg  [5:0] out_q
);

    // ------------------------------------------------------------------------------
    // Window store
    // ------------------------------------------------------------------------------

    // Even windows use slot t mod 16 and odd windows slot 15 - t mod 16. A
    // window arrives in reverse step order while its predecessor is read in
    // step order, so each slot is read in or before the cycle that rewrites it
    // and one window of storage is enough.
    reg  [15:0] entry [0:15];
    wire [3:0]  write_slot;

    assign write_slot = in_t[3:0] ^ {4{in_t[4]}};

    always @(posedge clk) begin
        if (in_valid) begin
            entry[write_slot] <= {in_y, in_q};
        end
    end

    // ------------------------------------------------------------------------------
    // Burst read
    // ------------------------------------------------------------------------------

    // Step 16w closes window w. Its burst starts in the next cycle and ends
    // before the following window can close.
    reg        reading;
    reg  [5:0] read_window;
    reg  [3:0] read_step;
    wire       window_closed;
    wire [3:0] read_slot;

    assign window_closed = in_valid & (in_t[3:0] == 4'd0);
    assign read_slot     = read_step ^ {4{read_window[0]}};

    always @(posedge clk) begin
        if (reset) begin
            reading <= 1'b0;
        end else if (window_closed) begin
            reading <= 1'b1;
        end else if (read_step == 4'd15) begin
            reading <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (window_closed) begin
            read_window <= in_t[9:4];
            read_step   <= 4'd0;
        end else if (reading) begin
            read_step   <= read_step + 4'd1;
        end
    end

    // ------------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= reading;
        end
    end

    always @(posedge clk) begin
        out_t <= {read_window, read_step};
        out_y <= entry[read_slot][15:6];
        out_q <= entry[read_slot][5:0];
    end

endmodule
