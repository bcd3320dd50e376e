// AHB-Lite slave for the register port, word accesses only.
module sde_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // CROSSING
  output logic        f_start,
  output logic [11:0] f_addr,
  output logic        f_write,
  output logic [31:0] f_wdata,
  input  logic        f_idle,
  input  logic        f_done,
  input  logic        f_error,
  input  logic [31:0] f_rdata,
  input  logic        f_core_up
);

  localparam logic [31:0] ID_VALUE = 32'h5de0_0001;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic        accept;
  logic        word_access;
  logic        global_mapped;
  logic        channel_mapped;
  logic        local_access;
  logic [13:0] word_addr;

  // ADDRESS PHASE DECODE
  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
  assign word_access = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
  assign word_addr = ahb_haddr[15:2];

  always_comb begin
    global_mapped = 1'b0;
    if (word_addr[13:4] == '0) begin
      case (word_addr[3:0])
        4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6,
        4'h8, 4'h9, 4'ha, 4'hb, 4'hc: global_mapped = 1'b1;
        default: global_mapped = 1'b0;
      endcase
    end
  end

  assign channel_mapped = (word_addr[13:12] == 2'd0) && (word_addr[11] != word_addr[10]);
  assign local_access = (word_addr[13:1] == '0);

  // NONSEQ and SEQ transfers are handled alike
  logic unused_trans;
  assign unused_trans = ahb_htrans[0];

  // TRANSFER CONTROL
  // Core-side accesses are refused at once while the core domain is seen in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      f_addr <= '0;
      f_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (accept) begin
            f_addr <= word_addr[11:0];
            f_write <= ahb_hwrite;
            if (!word_access || !(global_mapped || channel_mapped)) begin
              state <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (local_access) begin
              if (ahb_hwrite) begin
                ahb_hrdata <= '0;
              end else if (word_addr[0]) begin
                ahb_hrdata <= {31'd0, f_core_up};
              end else begin
                ahb_hrdata <= ID_VALUE;
              end
            end else if (!f_core_up) begin
              state <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else begin
              state <= ISSUE;
              ahb_hreadyout <= 1'b0;
            end
          end
        end

        ISSUE: begin
          if (!f_core_up) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (f_idle) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (f_done && f_error) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (f_done) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= f_write ? 32'd0 : f_rdata;
          end
        end

        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end

      endcase
    end
  end

  // The write data is taken from the data phase, which the master holds through wait states.
  assign f_start = (state == ISSUE) && f_core_up && f_idle;
  assign f_wdata = ahb_hwdata;

endmodule
