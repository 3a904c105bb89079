// APB register block
module mxu_apb_registers (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        core_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Address bits 1:0 and data bits above the used fields are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        uop_enable,
  input  logic        unit_idle,
  input  logic [1:0]  error_flags,
  output logic        bist_request,
  input  logic        bist_acknowledge,
  input  logic [13:0] bist_result,
  input  logic        bist_refused,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h4D58_0001;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CONTROL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_ERROR = 10'd3;
  localparam logic [9:0] WORD_BIST_CONTROL = 10'd4;
  localparam logic [9:0] WORD_BIST_STATUS = 10'd5;
  localparam logic [9:0] WORD_BIST_RESULT = 10'd6;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_REQUEST,
    BIST_CHECK,
    BIST_RELEASE
  } bist_state_t;

  // A session that the core domain had ended before its reset entered has raised the acknowledge by then, because
  // the core domain enters reset within three clk cycles of the pin and this side sees it two pclk cycles later.
  // Waiting three more pclk cycles lets that acknowledge through the synchronizer before an abort is declared.
  localparam logic [1:0] CHECK_CYCLES = 2'd2;

  logic [9:0] word_address;
  logic mapped;
  logic start_bit;
  logic access_error;
  logic [31:0] read_value;
  logic access_done;
  logic write_done;
  logic start_accepted;
  bist_state_t bist_state;
  logic [1:0] check_count;
  logic status_busy;
  logic status_done;
  logic status_fail;
  logic status_refused;
  logic status_aborted;
  logic [13:0] result;
  logic [13:0] captured_result;
  logic captured_refused;

  // Decode the address
  assign word_address = apb_paddr[11:2];
  assign mapped = word_address <= WORD_BIST_RESULT;
  assign start_bit = word_address == WORD_BIST_CONTROL && apb_pwrite && apb_pwdata[0];
  assign access_error = !mapped || (start_bit && !core_reset_n);

  // Select the read value
  always_comb begin
    case (word_address)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value = {31'd0, uop_enable};
      WORD_STATUS: read_value = {30'd0, unit_idle, !core_reset_n};
      WORD_ERROR: read_value = {30'd0, error_flags};
      WORD_BIST_STATUS: read_value = {27'd0, status_aborted, status_refused, status_fail, status_done, status_busy};
      WORD_BIST_RESULT: read_value = {18'd0, result};
      default: read_value = 32'd0;
    endcase
  end

  // Register the response while the access waits, so that prdata and pslverr leave from flops
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (apb_psel) begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= access_error;
    end else begin
      apb_pslverr <= 1'b0;
    end
  end

  // Open the port one cycle after reset, once the response register holds a fresh value
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

  assign access_done = apb_psel && apb_penable && apb_pready;
  assign write_done = access_done && apb_pwrite && !apb_pslverr;
  assign start_accepted = write_done && word_address == WORD_BIST_CONTROL && apb_pwdata[0] && bist_state == BIST_IDLE;

  // Control register
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      uop_enable <= 1'b1;
    end else if (write_done && word_address == WORD_CONTROL) begin
      uop_enable <= apb_pwdata[0];
    end
  end

  // Run the BIST handshake and keep its status
  // A core reset does not end the handshake. The request stays up until the acknowledge of a session that the core
  // domain had ended is taken, or until the check finds none and declares the abort.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      bist_state <= BIST_IDLE;
      bist_request <= 1'b0;
      check_count <= '0;
      status_done <= 1'b0;
      status_fail <= 1'b0;
      status_refused <= 1'b0;
      status_aborted <= 1'b0;
      result <= '0;
      captured_result <= '0;
      captured_refused <= 1'b0;
    end else begin
      case (bist_state)
        BIST_IDLE: begin
          if (start_accepted && !core_reset_n) begin
            status_done <= 1'b1;
            status_fail <= 1'b0;
            status_refused <= 1'b0;
            status_aborted <= 1'b1;
            result <= '0;
          end else if (start_accepted) begin
            status_done <= 1'b0;
            status_fail <= 1'b0;
            status_refused <= 1'b0;
            status_aborted <= 1'b0;
            result <= '0;
            bist_request <= 1'b1;
            bist_state <= BIST_REQUEST;
          end
        end

        BIST_REQUEST, BIST_CHECK: begin
          if (bist_acknowledge) begin
            captured_result <= bist_result;
            captured_refused <= bist_refused;
            bist_request <= 1'b0;
            bist_state <= BIST_RELEASE;
          end else if (bist_state == BIST_REQUEST) begin
            if (!core_reset_n) begin
              check_count <= CHECK_CYCLES;
              bist_state <= BIST_CHECK;
            end
          end else if (check_count != '0) begin
            check_count <= check_count - 1'b1;
          end else begin
            status_done <= 1'b1;
            status_aborted <= 1'b1;
            bist_request <= 1'b0;
            bist_state <= BIST_IDLE;
          end
        end

        BIST_RELEASE: begin
          if (!bist_acknowledge) begin
            status_done <= 1'b1;
            status_fail <= |captured_result;
            status_refused <= captured_refused;
            result <= captured_result;
            bist_state <= BIST_IDLE;
          end
        end

        default: begin
          bist_state <= BIST_IDLE;
        end
      endcase
    end
  end

  assign status_busy = bist_state != BIST_IDLE;

  // Copy DONE and FAIL to the status pins
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= status_done;
      bist_fail <= status_fail;
    end
  end

endmodule
