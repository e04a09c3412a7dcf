// APB3 slave with the ID and STATUS registers and a request handshake to the clk-domain registers.
module rtu_apb #(
  parameter int NUM_LANES = 16
) (
  input  logic                 pclk,
  input  logic                 presetn,        // asynchronous, active low
  input  logic                 rst_n,          // compute reset, asynchronous, active low

  // APB
  input  logic [11:0]          apb_paddr,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // HANDSHAKE TO rtu_ctrl_regs
  output logic                 ctrl_req,
  output logic [2:0]           ctrl_sel,
  output logic                 ctrl_write,
  output logic [NUM_LANES-1:0] ctrl_wdata,
  input  logic                 ctrl_ack,       // clk domain
  input  logic [31:0]          ctrl_rdata      // clk domain, held while ctrl_ack is high
);

  localparam logic [31:0] ID_VALUE = 32'h5254_0100 | 32'(NUM_LANES);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,       // accepted, waiting for the previous acknowledge to fall
    WAIT_ACK     // request raised, waiting for the acknowledge
  } state_t;

  logic        preset_sync_n;
  logic        compute_sync_n;
  logic        compute_in_reset;
  logic        ack_sync;

  logic        local_hit;
  logic        remote_hit;
  logic        writable;
  logic [31:0] local_data;
  logic [2:0]  remote_sel;
  logic        mask_empty;
  logic        refused;

  state_t      state;
  state_t      state_next;
  logic        start;
  logic        load;
  logic        req_next;
  logic        complete;
  logic        error;
  logic [31:0] read_value;

  // RESETS
  rtu_reset_sync u_preset_sync (
    .clk         (pclk),
    .rst_async_n (presetn),
    .rst_sync_n  (preset_sync_n)
  );

  rtu_reset_sync u_compute_sync (
    .clk         (pclk),
    .rst_async_n (rst_n),
    .rst_sync_n  (compute_sync_n)
  );

  // The compute reset asserts at any point of the pclk cycle, so it is
  // registered once here to give the state flops below one settled value.
  always_ff @(posedge pclk) begin
    compute_in_reset <= ~compute_sync_n;
  end

  // ACKNOWLEDGE
  rtu_sync u_ack_sync (
    .clk (pclk),
    .d   (ctrl_ack),
    .q   (ack_sync)
  );

  // ADDRESS DECODE
  always_comb begin
    local_hit  = 1'b0;
    remote_hit = 1'b0;
    writable   = 1'b0;
    local_data = '0;
    remote_sel = 3'd0;
    case (apb_paddr[11:2])
      10'h000: begin
        local_hit  = 1'b1;
        local_data = ID_VALUE;
      end
      10'h001: begin
        remote_hit = 1'b1;
        writable   = 1'b1;
        remote_sel = 3'd0;
      end
      10'h002: begin
        local_hit  = 1'b1;
        local_data = {31'd0, compute_in_reset};
      end
      10'h004: begin
        remote_hit = 1'b1;
        remote_sel = 3'd1;
      end
      10'h005: begin
        remote_hit = 1'b1;
        remote_sel = 3'd2;
      end
      10'h006: begin
        remote_hit = 1'b1;
        remote_sel = 3'd3;
      end
      10'h007: begin
        remote_hit = 1'b1;
        remote_sel = 3'd4;
      end
      10'h008: begin
        remote_hit = 1'b1;
        remote_sel = 3'd5;
      end
      10'h009: begin
        remote_hit = 1'b1;
        remote_sel = 3'd6;
      end
      10'h00A: begin
        remote_hit = 1'b1;
        remote_sel = 3'd7;
      end
      default: ;
    endcase
  end

  // Errors that complete at once, without a request to the clk domain
  assign mask_empty = ~(|apb_pwdata[NUM_LANES-1:0]);

  assign refused = ~(local_hit | remote_hit)
                 | (apb_pwrite & ~writable)
                 | (apb_pwrite & mask_empty)
                 | (remote_hit & compute_in_reset);

  // ACCESS SEQUENCE
  // A transfer is taken in its setup or any later access cycle, so one
  // whose setup cycle fell inside the reset release is still answered.
  assign start = apb_psel & ~(apb_penable & apb_pready) & (state == IDLE);

  // A new request is also held back by the unregistered compute reset,
  // because a short reset can end in the clk domain before compute_in_reset
  // shows it, and a write raised then would land after the reset although
  // its access completes with an error.
  always_comb begin
    state_next = state;
    req_next   = ctrl_req;
    load       = 1'b0;
    complete   = 1'b0;
    error      = 1'b0;
    read_value = '0;
    case (state)
      IDLE: begin
        if (start) begin
          if (refused) begin
            complete = 1'b1;
            error    = 1'b1;
          end else if (local_hit) begin
            complete   = 1'b1;
            read_value = local_data;
          end else begin
            load = 1'b1;
            if (ack_sync) begin
              state_next = DRAIN;
            end else begin
              req_next   = compute_sync_n;
              state_next = WAIT_ACK;
            end
          end
        end
      end
      DRAIN: begin
        if (compute_in_reset) begin
          complete   = 1'b1;
          error      = 1'b1;
          state_next = IDLE;
        end else if (!ack_sync) begin
          req_next   = compute_sync_n;
          state_next = WAIT_ACK;
        end
      end
      default: begin  // WAIT_ACK
        if (compute_in_reset) begin
          complete   = 1'b1;
          error      = 1'b1;
          req_next   = 1'b0;
          state_next = IDLE;
        end else if (ack_sync) begin
          complete   = 1'b1;
          read_value = ctrl_rdata;
          req_next   = 1'b0;
          state_next = IDLE;
        end
      end
    endcase
  end

  // After presetn the request is low and a new one waits in DRAIN until the
  // acknowledge of an interrupted handshake has fallen. The reset holds the
  // request low for at least two pclk cycles, more than the four clk cycles
  // that the clk domain needs to drop the acknowledge, so none is still
  // rising when DRAIN finds it low.
  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      state       <= IDLE;
      ctrl_req    <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      state       <= state_next;
      ctrl_req    <= req_next;
      apb_pready  <= complete;
      apb_pslverr <= error;
      apb_prdata  <= read_value;
    end
  end

  // HELD REQUEST
  // These keep their value through presetn and change only when a request
  // starts, so a write interrupted by presetn is taken whole or not at all.
  always_ff @(posedge pclk) begin
    if (load) begin
      ctrl_sel   <= remote_sel;
      ctrl_write <= apb_pwrite;
      ctrl_wdata <= apb_pwdata[NUM_LANES-1:0];
    end
  end

endmodule
