// Core-side register block with global registers and channel register bus access.
module sde_reg_core (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS FROM THE CROSSING
  input  logic        c_valid,
  input  logic [11:0] c_addr,        // word address
  input  logic        c_write,
  input  logic [31:0] c_wdata,
  output logic        c_resp,
  output logic [31:0] c_rdata,
  output logic        irq,

  // TIMEBASE
  input  logic [31:0] time_low,
  input  logic [31:0] snapshot_high,
  output logic        time_snap,

  // TRIGGER SEQUENCER
  output logic        seq_push,
  output logic [63:0] seq_time,
  output logic [7:0]  seq_mask,
  output logic        seq_flush,
  output logic [7:0]  trig_mask,
  input  logic [3:0]  seq_depth,
  input  logic        seq_late,
  input  logic        seq_overflow,

  // CHANNEL REGISTER BUS
  output logic [7:0]  cfg_req,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [7:0]  cfg_ack,
  input  logic [31:0] cfg_rdata [8]
);

  localparam logic [3:0] IRQ_STATUS  = 4'h2;
  localparam logic [3:0] IRQ_ENABLE  = 4'h3;
  localparam logic [3:0] TIME_LO     = 4'h4;
  localparam logic [3:0] TIME_HI     = 4'h5;
  localparam logic [3:0] TRIG_MASK   = 4'h6;
  localparam logic [3:0] SEQ_TIME_LO = 4'h8;
  localparam logic [3:0] SEQ_TIME_HI = 4'h9;
  localparam logic [3:0] SEQ_PUSH    = 4'ha;
  localparam logic [3:0] SEQ_STATUS  = 4'hb;
  localparam logic [3:0] SEQ_FLUSH   = 4'hc;
  localparam logic [7:0] CH_FLAGS    = 8'h02;

  logic        active;               // access taken from the crossing
  logic        go;                   // first cycle of that access
  logic        outstanding;          // channel access waiting for its acknowledge
  logic        polling;              // the outstanding access is a flags poll
  logic [2:0]  poll_channel;
  logic        start;
  logic        poll_start;
  logic        is_global;
  logic [3:0]  index;
  logic [2:0]  channel;
  logic        global_write;
  logic        global_read;
  logic [31:0] read_value;
  logic        late_flag;
  logic        overflow_flag;
  logic [7:0]  flags_mirror;         // channel has a nonzero FLAGS register
  logic [7:0]  enable_channels;
  logic [1:0]  enable_sequencer;
  logic [15:0] irq_status;
  logic [15:0] irq_enable;
  logic        return_ack;
  logic [31:0] return_data;

  // ACCESS DECODE
  assign is_global = !(c_addr[11] || c_addr[10]);
  assign index = c_addr[3:0];
  assign channel = {c_addr[11], c_addr[9:8]};
  assign global_write = go && is_global && c_write;
  assign global_read = go && is_global && !c_write;

  // ACCESS CONTROL
  // Accesses from the crossing win over the background flags poll, and the channel
  // bus never carries more than one access.
  assign start = c_valid && !active && !outstanding && !go;
  assign poll_start = !c_valid && !active && !outstanding && !go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      go <= 1'b0;
      outstanding <= 1'b0;
      polling <= 1'b0;
      poll_channel <= '0;
      flags_mirror <= '0;
    end else begin
      go <= start;
      if (start) begin
        active <= 1'b1;
      end else if (c_resp) begin
        active <= 1'b0;
      end

      if (poll_start || (go && !is_global)) begin
        outstanding <= 1'b1;
        polling <= poll_start;
      end else if (return_ack) begin
        outstanding <= 1'b0;
      end

      if (return_ack && polling) begin
        flags_mirror[poll_channel] <= |return_data[4:0];
        poll_channel <= poll_channel + 3'd1;
      end
    end
  end

  // CHANNEL REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_req <= '0;
      if (poll_start) begin
        cfg_req[poll_channel] <= 1'b1;
        cfg_write <= 1'b0;
        cfg_addr <= CH_FLAGS;
      end else if (go && !is_global) begin
        cfg_req[channel] <= 1'b1;
        cfg_write <= c_write;
        cfg_addr <= c_addr[7:0];
        cfg_wdata <= c_wdata;
      end
    end
  end

  // CHANNEL RESPONSE
  // Only the addressed channel acknowledges, so the read data is an AND-OR over the
  // eight return stations, registered before it is used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_ack <= 1'b0;
      return_data <= '0;
    end else begin
      return_ack <= |cfg_ack;
      return_data <= return_data_or(cfg_ack, cfg_rdata);
    end
  end

  function automatic logic [31:0] return_data_or(input logic [7:0] ack, input logic [31:0] data [8]);
    logic [31:0] value;
    value = '0;
    for (int c = 0; c < 8; c++) begin
      value = value | (data[c] & {32{ack[c]}});
    end
    return value;
  endfunction

  // GLOBAL REGISTERS
  assign irq_status = {flags_mirror, 6'd0, overflow_flag, late_flag};
  assign irq_enable = {enable_channels, 6'd0, enable_sequencer};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_flag <= 1'b0;
      overflow_flag <= 1'b0;
      enable_channels <= '0;
      enable_sequencer <= '0;
      trig_mask <= 8'hff;
      seq_time <= '0;
      seq_mask <= '0;
      seq_push <= 1'b0;
      seq_flush <= 1'b0;
      irq <= 1'b0;
    end else begin
      if (seq_late) begin
        late_flag <= 1'b1;
      end else if (global_write && (index == IRQ_STATUS) && c_wdata[0]) begin
        late_flag <= 1'b0;
      end
      if (seq_overflow) begin
        overflow_flag <= 1'b1;
      end else if (global_write && (index == IRQ_STATUS) && c_wdata[1]) begin
        overflow_flag <= 1'b0;
      end
      if (global_write && (index == IRQ_ENABLE)) begin
        enable_channels <= c_wdata[15:8];
        enable_sequencer <= c_wdata[1:0];
      end
      if (global_write && (index == TRIG_MASK)) begin
        trig_mask <= c_wdata[7:0];
      end
      if (global_write && (index == SEQ_TIME_LO)) begin
        seq_time[31:0] <= c_wdata;
      end
      if (global_write && (index == SEQ_TIME_HI)) begin
        seq_time[63:32] <= c_wdata;
      end
      seq_push <= global_write && (index == SEQ_PUSH);
      if (global_write && (index == SEQ_PUSH)) begin
        seq_mask <= c_wdata[7:0];
      end
      seq_flush <= global_write && (index == SEQ_FLUSH);
      irq <= |(irq_status & irq_enable);
    end
  end

  assign time_snap = global_read && (index == TIME_LO);

  // GLOBAL READ MUX
  always_comb begin
    case (index)
      IRQ_STATUS:  read_value = {16'd0, irq_status};
      IRQ_ENABLE:  read_value = {16'd0, irq_enable};
      TIME_LO:     read_value = time_low;
      TIME_HI:     read_value = snapshot_high;
      TRIG_MASK:   read_value = {24'd0, trig_mask};
      SEQ_TIME_LO: read_value = seq_time[31:0];
      SEQ_TIME_HI: read_value = seq_time[63:32];
      SEQ_STATUS:  read_value = {28'd0, seq_depth};
      default:     read_value = '0;
    endcase
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_resp <= 1'b0;
      c_rdata <= '0;
    end else begin
      c_resp <= 1'b0;
      if (go && is_global) begin
        c_resp <= 1'b1;
        c_rdata <= global_write ? 32'd0 : read_value;
      end else if (return_ack && !polling) begin
        c_resp <= 1'b1;
        c_rdata <= return_data;
      end
    end
  end

endmodule
