// Registers that load from the core reset without clearing on it.
module reset_load_bad (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        clear,
  input  logic [7:0]  data_in,
  output logic [7:0]  held,
  output logic [7:0]  gated_data,
  output logic [7:0]  payload,
  output logic        payload_valid,
  output logic [3:0]  count
);

  logic stage1;
  logic stage2;
  logic rst;
  logic gated_clk;

  // RESET SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst = !stage2;

  // ENABLE FROM THE RESET
  always_ff @(posedge clk) begin
    if (req && !rst) begin
      held <= data_in;
    end
  end

  // CLOCK GATE FROM THE RESET
  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (req && !rst),
    .SE   (1'b0),
    .CLK  (clk)
  );

  always_ff @(posedge gated_clk) begin
    gated_data <= data_in;
  end

  // DATA WITH A VALID BIT
  always_ff @(posedge clk) begin
    if (rst) begin
      payload_valid <= 1'b0;
    end else begin
      payload_valid <= req;
    end
  end

  always_ff @(posedge clk) begin
    if (req && !rst) begin
      payload <= data_in;
    end
  end

  // CLEARED COUNTER
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= 4'd0;
    end else if (req) begin
      count <= count + 4'd1;
    end
  end

endmodule
