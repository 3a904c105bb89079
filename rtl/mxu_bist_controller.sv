// BIST controller
module mxu_bist_controller
  import mxu_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                cross_reset_n,
  input  logic                start_request,
  output logic                acknowledge,
  output logic [MACROS-1:0]   result,
  output logic                refused,
  output logic                ports_hold,
  input  logic                unit_idle,
  output logic                bist_enable,
  output logic                bist_clear,
  output logic                bist_write,
  output logic                bist_read,
  output logic                bist_data,
  output logic [BIST_ADDRESS_BITS-1:0] bist_addr,
  input  logic [MACROS-1:0]   bist_fail_bits
);

  localparam int LONGEST_WAIT = (BIST_DRAIN_CYCLES > PORT_SETTLE_CYCLES) ? BIST_DRAIN_CYCLES : PORT_SETTLE_CYCLES;
  localparam int WAIT_BITS = $clog2(LONGEST_WAIT + 1);
  localparam logic [BIST_ADDRESS_BITS-1:0] LAST_ADDRESS = '1;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETTLE,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_FINISH,
    STATE_RELEASE
  } state_t;

  state_t state;
  logic [WAIT_BITS-1:0] wait_count;
  logic [2:0] element;
  logic step;
  logic [BIST_ADDRESS_BITS-1:0] address;
  logic report;
  logic operation_read;
  logic operation_data;
  logic element_last_step;
  logic descending;
  logic address_last;
  logic refuse;
  logic collect;

  // Decode the March C- operation: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign operation_read = element == LAST_ELEMENT || (element != 3'd0 && !step);
  assign element_last_step = element == 3'd0 || element == LAST_ELEMENT || step;
  assign descending = element == 3'd3 || element == 3'd4;
  assign address_last = descending ? address == '0 : address == LAST_ADDRESS;

  always_comb begin
    case (element)
      3'd1: operation_data = step;
      3'd2: operation_data = !step;
      3'd3: operation_data = step;
      3'd4: operation_data = !step;
      default: operation_data = 1'b0;
    endcase
  end

  assign refuse = state == STATE_SETTLE && wait_count == '0 && !unit_idle;
  assign collect = state == STATE_DRAIN && wait_count == '0;

  // Sequence the session
  // A reset leaves the sequencer waiting for the request to fall, so that a request whose session the reset cut short
  // is not taken again.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_RELEASE;
      wait_count <= '0;
      element <= 3'd0;
      step <= 1'b0;
      address <= '0;
      ports_hold <= 1'b0;
      bist_enable <= 1'b0;
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_data <= 1'b0;
      bist_addr <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_request) begin
            ports_hold <= 1'b1;
            wait_count <= WAIT_BITS'(PORT_SETTLE_CYCLES);
            state <= STATE_SETTLE;
          end
        end

        // Sample unit_idle once, one cycle after the ports are guaranteed quiet
        STATE_SETTLE: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 1'b1;
          end else if (unit_idle) begin
            bist_enable <= 1'b1;
            bist_clear <= 1'b1;
            element <= 3'd0;
            step <= 1'b0;
            address <= '0;
            state <= STATE_MARCH;
          end else begin
            ports_hold <= 1'b0;
            state <= STATE_FINISH;
          end
        end

        STATE_MARCH: begin
          bist_clear <= 1'b0;
          bist_read <= operation_read;
          bist_write <= !operation_read;
          bist_data <= operation_data;
          bist_addr <= address;
          if (!element_last_step) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (!address_last) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              wait_count <= WAIT_BITS'(BIST_DRAIN_CYCLES);
              state <= STATE_DRAIN;
            end else begin
              element <= element + 1'b1;
              address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : '0;
            end
          end
        end

        // Give the last compare time to reach the fail bits
        STATE_DRAIN: begin
          bist_read <= 1'b0;
          bist_write <= 1'b0;
          bist_data <= 1'b0;
          if (wait_count != '0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            ports_hold <= 1'b0;
            state <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          bist_enable <= 1'b0;
          state <= report ? STATE_RELEASE : STATE_IDLE;
        end

        STATE_RELEASE: begin
          if (!start_request) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Hold the result and acknowledge for the APB side
  // Only the APB reset clears them, so that the outcome of a session that has ended outlives a core reset until the
  // APB side takes it. An APB reset drops the report, so that a session it interrupts ends without an acknowledge.
  always_ff @(posedge clk) begin
    if (!cross_reset_n) begin
      report <= 1'b0;
      acknowledge <= 1'b0;
      result <= '0;
      refused <= 1'b0;
    end else begin
      if (state == STATE_IDLE && start_request) begin
        report <= 1'b1;
      end
      if (refuse) begin
        result <= '0;
        refused <= 1'b1;
      end
      if (collect) begin
        result <= bist_fail_bits;
        refused <= 1'b0;
      end
      // Acknowledge at the edge at which the port registers reopen, and not when a core reset keeps them closed
      if (state == STATE_FINISH && report && reset_n) begin
        acknowledge <= 1'b1;
      end
      if (state == STATE_RELEASE && !start_request) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
