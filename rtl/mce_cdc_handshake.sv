// Four-phase request and acknowledge crossing from pclk to clk with held data.
// The APB side holds the command while its request is high and drops the
// request on the response, or at once when the core is in reset. The core side
// answers only a request that is still up when its access finishes, and drops
// its acknowledge when the request falls. After an APB reset the APB side waits
// for the acknowledge to fall before it raises a new request.
module mce_cdc_handshake #(
  parameter int COMMAND_BITS = 1,
  parameter int RESPONSE_BITS = 1
) (
  input  logic test_en,

  // APB side
  input  logic pclk,
  input  logic prst,
  input  logic core_running,
  output logic core_in_reset,
  input  logic request_valid,
  input  logic [COMMAND_BITS-1:0] request_command,
  output logic request_idle,
  output logic response_valid,
  output logic response_withdrawn,
  output logic [RESPONSE_BITS-1:0] response_data,

  // core side
  input  logic clk,
  input  logic rst,
  output logic command_valid,
  output logic [COMMAND_BITS-1:0] command,
  input  logic command_done,
  input  logic [RESPONSE_BITS-1:0] command_response
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_DRAIN
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKNOWLEDGE
  } core_state_t;

  logic pgclk;
  apb_state_t apb_state;
  logic request;
  logic [COMMAND_BITS-1:0] held_command;
  logic acknowledge_seen;
  logic core_running_seen;

  logic gclk;
  core_state_t core_state;
  logic request_seen;
  logic acknowledge;
  logic withdrawn;
  logic [RESPONSE_BITS-1:0] held_response;

  // APB side
  mce_sync u_acknowledge_sync (
    .clk(pclk),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  mce_sync u_core_reset_sync (
    .clk(pclk),
    .async_in(core_running),
    .sync_out(core_running_seen)
  );

  assign core_in_reset = ~core_running_seen;

  mce_clock_gate u_apb_gate (
    .clk(pclk),
    .enable(prst | request_valid | apb_state != APB_IDLE),
    .test_enable(test_en),
    .gclk(pgclk)
  );

  always_ff @(posedge pgclk) begin
    if (prst) begin
      apb_state <= APB_DRAIN;
      request <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (request_valid) begin
            apb_state <= APB_REQUEST;
            request <= 1'b1;
          end
        end
        APB_REQUEST: begin
          if (acknowledge_seen | core_in_reset) begin
            apb_state <= APB_DRAIN;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge pgclk) begin
    if (request_valid & (apb_state == APB_IDLE)) begin
      held_command <= request_command;
    end
  end

  // An acknowledge that is seen wins over a core reset, because the held
  // response behind it is never cleared.
  assign request_idle = apb_state == APB_IDLE;
  assign response_valid = (apb_state == APB_REQUEST) & (acknowledge_seen | core_in_reset);
  assign response_withdrawn = ~acknowledge_seen;
  assign response_data = held_response;

  // core side
  mce_sync u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_seen)
  );

  mce_clock_gate u_core_gate (
    .clk(clk),
    .enable(rst | request_seen | core_state != CORE_IDLE | command_valid),
    .test_enable(test_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      command_valid <= 1'b0;
      acknowledge <= 1'b0;
      withdrawn <= 1'b0;
    end else begin
      command_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_BUSY;
            command_valid <= 1'b1;
            withdrawn <= 1'b0;
          end
        end
        CORE_BUSY: begin
          if (!request_seen) begin
            withdrawn <= 1'b1;
          end
          if (command_done) begin
            if (withdrawn | ~request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The held registers are not reset, so an acknowledge still on its way through
  // the pclk synchronizer never delivers cleared data.
  always_ff @(posedge gclk) begin
    if ((core_state == CORE_IDLE) & request_seen) begin
      command <= held_command;
    end
    if ((core_state == CORE_BUSY) & command_done & ~withdrawn & request_seen) begin
      held_response <= command_response;
    end
  end

endmodule
