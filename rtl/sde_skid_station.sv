// Valid/ready pipeline station with registered ready and a two-beat skid buffer.
module sde_skid_station #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             in_fire;
  logic             out_fire;
  logic             main_load;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;

  // HANDSHAKE
  assign in_fire = in_valid && in_ready;
  assign out_fire = out_valid && out_ready;

  // The head takes the skid beat first, otherwise the input beat.
  assign main_load = skid_valid ? out_fire : (in_fire && (out_fire || !out_valid));
  assign skid_load = in_fire && out_valid && !out_fire;

  always_comb begin
    main_valid_next = out_valid;
    skid_valid_next = skid_valid;
    if (skid_valid) begin
      if (out_fire) begin
        skid_valid_next = 1'b0;
      end
    end else if (in_fire) begin
      main_valid_next = 1'b1;
      skid_valid_next = out_valid && !out_fire;
    end else if (out_fire) begin
      main_valid_next = 1'b0;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (main_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

endmodule
