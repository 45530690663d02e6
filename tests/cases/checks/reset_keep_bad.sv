// Bad input of the reset_keep check: a read pointer whose enable reads an
// asynchronously asserted reset that does not clear it, beside a valid flag
// and a counter that the reset clears, the counter's enable reading the
// reset too. The check must list read_ptr (4 bits) alone and fail.
module reset_keep_bad (
  input  logic       clk,
  input  logic       rst_n_pin,
  input  logic       paired,
  input  logic       ready,
  output logic [3:0] read_ptr,
  output logic       valid,
  output logic [3:0] count
);

  logic sync_first;
  logic sync_second;
  logic rst_n;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  assign rst_n = sync_second;

  always_ff @(posedge clk) begin
    if (!paired) begin
      read_ptr <= '0;
    end else if (ready && rst_n) begin
      read_ptr <= read_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (ready && rst_n) begin
      count <= count + 1'b1;
    end
  end

endmodule
