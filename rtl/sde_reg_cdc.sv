// Four-phase request/acknowledge crossing of register accesses from the fabric to the core clock.
module sde_reg_cdc (
  // FABRIC SIDE
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        f_start,       // launch an access, only while f_idle
  input  logic [11:0] f_addr,        // word address
  input  logic        f_write,
  input  logic [31:0] f_wdata,
  output logic        f_idle,
  output logic        f_done,        // one-cycle pulse, f_rdata and f_error valid
  output logic        f_error,
  output logic [31:0] f_rdata,
  output logic        f_core_up,
  output logic        f_irq,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        c_valid,       // access pending until c_resp
  output logic [11:0] c_addr,
  output logic        c_write,
  output logic [31:0] c_wdata,
  input  logic        c_resp,
  input  logic [31:0] c_rdata,
  input  logic        c_irq
);

  logic        req;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_seen;
  logic        busy_seen;
  logic        up_seen;
  logic        req_seen;
  logic        core_busy;
  logic        core_ack;
  logic        core_up;
  logic [31:0] resp_data;

  // FABRIC REQUEST
  // The request fields have no reset, so a fabric reset cannot change them while the
  // core side may still be sampling them.
  always_ff @(posedge clk_fabric) begin
    if (f_start) begin
      req_addr <= f_addr;
      req_write <= f_write;
      req_wdata <= f_wdata;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      req <= 1'b0;
      f_done <= 1'b0;
      f_error <= 1'b0;
    end else begin
      f_done <= 1'b0;
      f_error <= 1'b0;
      if (f_start) begin
        req <= 1'b1;
      end else if (req && !up_seen) begin
        req <= 1'b0;
        f_done <= 1'b1;
        f_error <= 1'b1;
      end else if (req && ack_seen) begin
        req <= 1'b0;
        f_done <= 1'b1;
      end
    end
  end

  // FABRIC RESPONSE CAPTURE
  always_ff @(posedge clk_fabric) begin
    if (req && ack_seen) begin
      f_rdata <= resp_data;
    end
  end

  // A new access waits until the core side has returned to idle, which also covers a
  // request left behind by a fabric reset.
  assign f_idle = !req && !ack_seen && !busy_seen;
  assign f_core_up = up_seen;

  // CORE TO FABRIC SYNCHRONIZERS
  // These stages carry no reset, so after a fabric reset they already show the
  // core side's true state.
  sde_sync #(
    .WIDTH     (3),
    .STAGES    (2),
    .USE_RESET (1'b0)
  ) u_sync_status (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     ({core_up, core_busy, core_ack}),
    .q     ({up_seen, busy_seen, ack_seen})
  );

  sde_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .USE_RESET   (1'b1),
    .RESET_VALUE (1'b0)
  ) u_sync_irq (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (c_irq),
    .q     (f_irq)
  );

  // FABRIC TO CORE SYNCHRONIZER
  sde_sync #(
    .WIDTH     (1),
    .STAGES    (2),
    .USE_RESET (1'b0)
  ) u_sync_req (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (req),
    .q     (req_seen)
  );

  // CORE HANDSHAKE
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_up <= 1'b0;
      core_busy <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      core_up <= 1'b1;
      if (!core_busy) begin
        core_busy <= req_seen;
      end else if (!core_ack) begin
        core_ack <= c_resp;
      end else if (!req_seen) begin
        core_busy <= 1'b0;
        core_ack <= 1'b0;
      end
    end
  end

  assign c_valid = core_busy && !core_ack;

  // CORE CAPTURE AND RESPONSE HOLD
  always_ff @(posedge clk_core) begin
    if (!core_busy && req_seen) begin
      c_addr <= req_addr;
      c_write <= req_write;
      c_wdata <= req_wdata;
    end
  end

  // The response has no reset either, so a core reset cannot change it while the
  // fabric side may be capturing it on an acknowledge it saw before the reset.
  always_ff @(posedge clk_core) begin
    if (c_valid && c_resp) begin
      resp_data <= c_rdata;
    end
  end

endmodule
