// Channel register block on the core-clock register bus.
module sde_channel_regs #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                   clk_core,
  input  logic                   rst_n,

  // REGISTER BUS
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [7:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,

  // REPLAY CONTROL
  output logic                   arm,
  output logic                   stop,
  output logic                   acc_req,
  output logic                   acc_write,
  output logic [5:0]             acc_index,
  output logic [27:0]            acc_wdata,
  input  logic                   acc_ack,
  input  logic [27:0]            acc_rdata,

  // STATUS
  input  logic                   armed,
  input  logic                   playing,
  input  logic                   prefetching,
  input  logic                   encode_busy,

  // EVENTS
  input  logic [NUM_ENGINES-1:0] overload,
  input  logic                   framing_error,
  input  logic                   dropped_beat,
  input  logic [7:0]             word_written,
  input  logic [7:0]             segment_written,
  input  logic                   trig_hit,
  input  logic                   trig_missed,
  input  logic                   empty_list
);

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_CTRL            = 8'h00;
  localparam logic [7:0] ADDR_STATUS          = 8'h01;
  localparam logic [7:0] ADDR_FLAGS           = 8'h02;
  localparam logic [7:0] ADDR_ENGINES         = 8'h03;
  localparam logic [7:0] ADDR_SEGMENTS        = 8'h04;
  localparam logic [7:0] ADDR_WORDS_WRITTEN   = 8'h05;
  localparam logic [7:0] ADDR_FRAMING_ERRORS  = 8'h06;
  localparam logic [7:0] ADDR_DROPPED_BEATS   = 8'h07;
  localparam logic [7:0] ADDR_TRIGGERS        = 8'h08;
  localparam logic [7:0] ADDR_MISSED_TRIGGERS = 8'h09;
  localparam logic [7:0] ADDR_OVERLOADS       = 8'h0A;
  localparam logic [7:0] ADDR_PL_INDEX        = 8'h10;
  localparam logic [7:0] ADDR_PL_DATA         = 8'h11;

  // ACCESS DECODE
  logic cfg_wr;
  logic cfg_rd;

  assign cfg_wr = cfg_req & cfg_write;
  assign cfg_rd = cfg_req & ~cfg_write;

  // EVENT REGISTERS
  logic [NUM_ENGINES-1:0] overload_q;
  logic [7:0]             word_written_q;
  logic [7:0]             segment_written_q;
  logic                   framing_error_q;
  logic                   dropped_beat_q;
  logic                   trig_hit_q;
  logic                   trig_missed_q;
  logic                   empty_list_q;
  logic [3:0]             overload_count_q;
  logic [3:0]             word_count_q;
  logic [3:0]             segment_count_q;

  function automatic logic [3:0] count_ones8(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'b000, bits[i]};
    end
    return total;
  endfunction

  function automatic logic [3:0] count_engines(input logic [NUM_ENGINES-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < NUM_ENGINES; i++) begin
      total = total + {3'b000, bits[i]};
    end
    return total;
  endfunction

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      overload_q        <= '0;
      word_written_q    <= '0;
      segment_written_q <= '0;
      framing_error_q   <= 1'b0;
      dropped_beat_q    <= 1'b0;
      trig_hit_q        <= 1'b0;
      trig_missed_q     <= 1'b0;
      empty_list_q      <= 1'b0;
      overload_count_q  <= '0;
      word_count_q      <= '0;
      segment_count_q   <= '0;
    end else begin
      overload_q        <= overload;
      word_written_q    <= word_written;
      segment_written_q <= segment_written;
      framing_error_q   <= framing_error;
      dropped_beat_q    <= dropped_beat;
      trig_hit_q        <= trig_hit;
      trig_missed_q     <= trig_missed;
      empty_list_q      <= empty_list;
      overload_count_q  <= count_engines(overload_q);
      word_count_q      <= count_ones8(word_written_q);
      segment_count_q   <= count_ones8(segment_written_q);
    end
  end

  // COUNTERS
  // A clearing write and an event in the same cycle leave the counter at the event's count.
  logic [31:0] segments_q;
  logic [31:0] words_written_q;
  logic [31:0] framing_errors_q;
  logic [31:0] dropped_beats_q;
  logic [31:0] triggers_q;
  logic [31:0] missed_triggers_q;
  logic [31:0] overloads_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      segments_q        <= '0;
      words_written_q   <= '0;
      framing_errors_q  <= '0;
      dropped_beats_q   <= '0;
      triggers_q        <= '0;
      missed_triggers_q <= '0;
      overloads_q       <= '0;
    end else begin
      segments_q        <= ((cfg_wr && cfg_addr == ADDR_SEGMENTS) ? '0 : segments_q)
                           + {28'd0, segment_count_q};
      words_written_q   <= ((cfg_wr && cfg_addr == ADDR_WORDS_WRITTEN) ? '0 : words_written_q)
                           + {28'd0, word_count_q};
      framing_errors_q  <= ((cfg_wr && cfg_addr == ADDR_FRAMING_ERRORS) ? '0 : framing_errors_q)
                           + {31'd0, framing_error_q};
      dropped_beats_q   <= ((cfg_wr && cfg_addr == ADDR_DROPPED_BEATS) ? '0 : dropped_beats_q)
                           + {31'd0, dropped_beat_q};
      triggers_q        <= ((cfg_wr && cfg_addr == ADDR_TRIGGERS) ? '0 : triggers_q)
                           + {31'd0, trig_hit_q};
      missed_triggers_q <= ((cfg_wr && cfg_addr == ADDR_MISSED_TRIGGERS) ? '0 : missed_triggers_q)
                           + {31'd0, trig_missed_q};
      overloads_q       <= ((cfg_wr && cfg_addr == ADDR_OVERLOADS) ? '0 : overloads_q)
                           + {28'd0, overload_count_q};
    end
  end

  // STICKY FLAGS
  // A flag set in the cycle of its write-one-to-clear stays set.
  logic [4:0] flags_q;
  logic [4:0] flag_set;
  logic [4:0] flag_clear;

  assign flag_set = {dropped_beat_q, empty_list_q, trig_missed_q, framing_error_q, overload_q != '0};
  assign flag_clear = (cfg_wr && cfg_addr == ADDR_FLAGS) ? cfg_wdata[4:0] : '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flags_q <= '0;
    end else begin
      flags_q <= (flags_q & ~flag_clear) | flag_set;
    end
  end

  // REPLAY CONTROL
  // STOP wins when both bits are written together.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      arm  <= 1'b0;
      stop <= 1'b0;
    end else begin
      arm  <= cfg_wr & (cfg_addr == ADDR_CTRL) & cfg_wdata[0] & ~cfg_wdata[1];
      stop <= cfg_wr & (cfg_addr == ADDR_CTRL) & cfg_wdata[1];
    end
  end

  // PLAYLIST ACCESS
  logic [5:0] pl_index_q;
  logic       pl_busy_q;
  logic       pl_access;

  assign pl_access = cfg_req & (cfg_addr == ADDR_PL_DATA);
  assign acc_index = pl_index_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pl_index_q <= '0;
      pl_busy_q  <= 1'b0;
      acc_req    <= 1'b0;
    end else begin
      acc_req <= pl_access;
      if (pl_access) begin
        pl_busy_q <= 1'b1;
      end else if (acc_ack) begin
        pl_busy_q <= 1'b0;
      end

      if (cfg_wr && cfg_addr == ADDR_PL_INDEX) begin
        pl_index_q <= cfg_wdata[5:0];
      end else if (acc_ack && acc_write) begin
        pl_index_q <= pl_index_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pl_access) begin
      acc_write <= cfg_write;
      acc_wdata <= cfg_wdata[27:0];
    end
  end

  // READ DATA AND ACKNOWLEDGE
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (cfg_addr)
      ADDR_STATUS:          read_value = {28'd0, encode_busy, prefetching, playing, armed};
      ADDR_FLAGS:           read_value = {27'd0, flags_q};
      ADDR_ENGINES:         read_value = 32'(NUM_ENGINES);
      ADDR_SEGMENTS:        read_value = segments_q;
      ADDR_WORDS_WRITTEN:   read_value = words_written_q;
      ADDR_FRAMING_ERRORS:  read_value = framing_errors_q;
      ADDR_DROPPED_BEATS:   read_value = dropped_beats_q;
      ADDR_TRIGGERS:        read_value = triggers_q;
      ADDR_MISSED_TRIGGERS: read_value = missed_triggers_q;
      ADDR_OVERLOADS:       read_value = overloads_q;
      ADDR_PL_INDEX:        read_value = {26'd0, pl_index_q};
      default:              read_value = '0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else if (pl_busy_q) begin
      cfg_ack   <= acc_ack;
      cfg_rdata <= (acc_ack && !acc_write) ? {4'd0, acc_rdata} : '0;
    end else begin
      cfg_ack   <= cfg_req & ~pl_access;
      cfg_rdata <= (cfg_rd && !pl_access) ? read_value : '0;
    end
  end

endmodule
