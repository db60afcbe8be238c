// APB register slave and its request/acknowledge crossing to the core clock.
module apb_regs #(
  parameter int LOGINS = 64
) (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_ready,
  input  logic [15:0] drop_state,
  input  logic [15:0] drop_id,
  input  logic [31:0] frames_sent,
  input  logic [31:0] ersps_sent,
  input  logic [15:0] credit_now,
  input  logic [15:0] credit_init,
  input  logic [7:0]  rsp_seq_id,

  output logic        ctx_req_valid,
  output logic        ctx_req_write,
  output logic        ctx_req_word,
  output logic [6:0]  ctx_req_row,
  output logic [63:0] ctx_req_wdata,
  output logic        credit_load,      // CREDIT_INIT written, value in ctx_req_wdata[15:0]
  input  logic        ctx_ack,
  input  logic [63:0] ctx_rdata
);

  localparam logic [8:0] REG_ID          = 9'd0;
  localparam logic [8:0] REG_CREDIT_INIT = 9'd1;
  localparam logic [8:0] REG_RSP_SEQ_ID  = 9'd2;
  localparam logic [8:0] REG_STATUS      = 9'd3;
  localparam logic [8:0] REG_CREDIT      = 9'd4;
  localparam logic [8:0] REG_DROP_STATE  = 9'd5;
  localparam logic [8:0] REG_DROP_ID     = 9'd6;
  localparam logic [8:0] REG_FRAMES      = 9'd7;
  localparam logic [8:0] REG_ERSPS       = 9'd8;

  localparam logic [31:0] ID_VALUE = {16'h5253, 8'h01, 8'(LOGINS)};

  localparam logic [6:0] CONFIG_ROW = 7'd127;

  // SYNCHRONIZERS
  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic core_running;

  sync_2ff #(.WIDTH(1)) u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  sync_2ff #(.WIDTH(1)) u_sync_acknowledge (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_2ff #(.WIDTH(1)) u_sync_core_reset (
    .clk (pclk),
    .d   (rst_n),
    .q   (core_running)
  );

  // APB DECODE
  logic       setup;
  logic       is_context;
  logic [8:0] register;
  logic       context_word;
  logic       context_high;
  logic       known;
  logic       read_only;
  logic       refused;
  logic       error;
  logic       holding_write;
  logic       id_read;
  logic       crossing;

  assign setup        = apb_psel & ~apb_penable;
  assign is_context   = apb_paddr[11];
  assign register     = apb_paddr[10:2];
  assign context_word = apb_paddr[3];
  assign context_high = apb_paddr[2];

  assign known     = is_context ? (apb_paddr[10:4] < 7'(LOGINS)) : (register <= REG_ERSPS);
  assign read_only = register == REG_ID || register >= REG_STATUS;

  always_comb begin
    refused = 1'b0;
    if (apb_pwrite) begin
      if (!is_context) begin
        refused = read_only || (register == REG_CREDIT_INIT && apb_pwdata[15:0] == 16'd0);
      end else if (!context_word && context_high) begin
        refused = apb_pwdata[23:16] == 8'd0 || apb_pwdata[31:24] == 8'd0;
      end
    end
  end

  assign error         = ~core_running | ~known | refused;
  assign holding_write = is_context & apb_pwrite & ~context_high;
  assign id_read       = ~is_context & ~apb_pwrite & (register == REG_ID);
  assign crossing      = ~error & ~holding_write & ~id_read;

  // APB SIDE
  logic        busy;
  logic [31:0] holding [2];
  logic [9:0]  cross_addr;             // held while the core may capture it, never reset
  logic        cross_write;
  logic [63:0] cross_wdata;
  logic [31:0] core_rdata;
  logic        pready_reg;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      busy        <= 1'b0;
      request     <= 1'b0;
      pready_reg  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      holding[0]  <= '0;
      holding[1]  <= '0;
    end else begin
      pready_reg  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;

      if (busy) begin
        if (!core_running) begin
          busy        <= 1'b0;
          request     <= 1'b0;
          pready_reg  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (request && acknowledge_seen) begin
          busy       <= 1'b0;
          request    <= 1'b0;
          pready_reg <= 1'b1;
          apb_prdata <= core_rdata;
        end else if (!request && !acknowledge_seen) begin
          request <= 1'b1;
        end
      end else if (setup) begin
        if (crossing) begin
          busy    <= 1'b1;
          request <= ~acknowledge_seen;
        end else begin
          pready_reg  <= 1'b1;
          apb_pslverr <= error;
          if (id_read && !error) begin
            apb_prdata <= ID_VALUE;
          end
          if (holding_write && !error) begin
            holding[context_word] <= apb_pwdata;
          end
        end
      end
    end
  end

  // The ready falls with the internal reset itself, since an access could otherwise complete in the
  // cycle after the reset takes effect.
  assign apb_pready = pready_reg & presetn;

  always_ff @(posedge pclk) begin
    if (!busy && setup && crossing) begin
      cross_addr  <= apb_paddr[11:2];
      cross_write <= apb_pwrite;
      cross_wdata <= is_context ? {apb_pwdata, holding[context_word]} : {32'd0, apb_pwdata};
    end
  end

  // CORE SIDE
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_CONTEXT,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        withdrawn;
  logic [9:0]  core_addr;
  logic        core_write;
  logic [63:0] core_wdata;
  logic        core_is_context;
  logic [8:0]  core_register;
  logic        core_high;
  logic        core_config_write;
  logic [31:0] register_value;
  logic        finish;
  logic        finish_quiet;

  assign core_is_context   = core_addr[9];
  assign core_register     = core_addr[8:0];
  assign core_high         = core_addr[0];
  assign core_config_write = core_write & (core_register == REG_CREDIT_INIT || core_register == REG_RSP_SEQ_ID);

  always_comb begin
    case (core_register)
      REG_CREDIT_INIT: register_value = {16'd0, credit_init};
      REG_RSP_SEQ_ID:  register_value = {24'd0, rsp_seq_id};
      REG_STATUS:      register_value = {31'd0, core_ready};
      REG_CREDIT:      register_value = {16'd0, credit_now};
      REG_DROP_STATE:  register_value = {16'd0, drop_state};
      REG_DROP_ID:     register_value = {16'd0, drop_id};
      REG_FRAMES:      register_value = frames_sent;
      REG_ERSPS:       register_value = ersps_sent;
      default:         register_value = '0;
    endcase
  end

  assign finish = (core_state == CORE_DECODE && !core_is_context && !core_config_write)
               || (core_state == CORE_CONTEXT && ctx_ack);

  // A request that the APB side withdrew (after an APB reset) is completed without an acknowledge, so a stale
  // acknowledge can never be taken for the next request.
  assign finish_quiet = withdrawn | ~request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state    <= CORE_IDLE;
      acknowledge   <= 1'b0;
      withdrawn     <= 1'b0;
      ctx_req_valid <= 1'b0;
    end else begin
      ctx_req_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          withdrawn <= 1'b0;
          if (request_seen && core_ready) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE, CORE_CONTEXT: begin
          withdrawn <= withdrawn | ~request_seen;
          if (core_state == CORE_DECODE && (core_is_context || core_config_write)) begin
            ctx_req_valid <= 1'b1;
            core_state    <= CORE_CONTEXT;
          end
          if (finish && finish_quiet) begin
            core_state <= CORE_IDLE;
          end else if (finish) begin
            core_state  <= CORE_ACK;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            core_state  <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_seen && core_ready) begin
      core_addr  <= cross_addr;
      core_write <= cross_write;
      core_wdata <= cross_wdata;
    end
  end

  // CONTEXT REQUEST
  logic credit_write;

  always_ff @(posedge clk) begin
    if (core_state == CORE_DECODE) begin
      ctx_req_write <= core_write;
      credit_write  <= core_write & !core_is_context & (core_register == REG_CREDIT_INIT);
      if (core_is_context) begin
        ctx_req_word  <= core_addr[1];
        ctx_req_row   <= core_addr[8:2];
        ctx_req_wdata <= core_wdata;
      end else begin
        ctx_req_word <= 1'b1;
        ctx_req_row  <= CONFIG_ROW;
        if (core_register == REG_CREDIT_INIT) begin
          ctx_req_wdata <= {40'd0, rsp_seq_id, core_wdata[15:0]};
        end else begin
          ctx_req_wdata <= {40'd0, core_wdata[7:0], credit_init};
        end
      end
    end
  end

  assign credit_load = ctx_req_valid & credit_write;

  // READ DATA
  always_ff @(posedge clk) begin
    if (core_state == CORE_DECODE && !core_is_context) begin
      core_rdata <= core_write ? 32'd0 : register_value;
    end else if (core_state == CORE_CONTEXT && ctx_ack) begin
      core_rdata <= core_write ? 32'd0 : (core_high ? ctx_rdata[63:32] : ctx_rdata[31:0]);
    end
  end

  // ASSERTION ENABLE
  // The reset synchronizers start unknown, so the checks wait until each reset has been seen.
  logic preset_seen;
  logic reset_seen;

  initial preset_seen = 1'b0;
  initial reset_seen = 1'b0;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      preset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // HANDSHAKE
  a_request_after_release : assert property (@(posedge pclk) disable iff (!presetn || !preset_seen)
    !request || $past(request) || !$past(acknowledge_seen));
  a_acknowledge_after_request : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !acknowledge || $past(acknowledge) || $past(request_seen));
  a_context_answered : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !ctx_ack || core_state == CORE_CONTEXT);

endmodule
