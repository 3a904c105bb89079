// Ilorin-MXU top level
module mxu_top (
  input  logic         clk,
  input  logic         rst_n,

  // Micro-op port
  input  logic         uop_valid,
  output logic         uop_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  uop_data,
  // verilator lint_on UNUSEDSIGNAL

  // Load port
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [8:0]   load_addr,
  input  logic [255:0] load_data,

  // Drain port
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [255:0] drain_data,
  output logic         drain_last,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test and BIST status
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [mxu_pkg::SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [mxu_pkg::SCAN_CHAINS-1:0] scan_out,
  output logic         bist_done,
  output logic         bist_fail
);

  import mxu_pkg::*;

  // Reset, control and BIST
  logic        core_rst_n;
  logic        uop_enable;
  logic        ports_hold;
  logic        unit_idle;
  logic [1:0]  error_flags;
  logic        bist_enable;
  logic        bist_clear;
  logic        bist_write;
  logic        bist_read;
  logic        bist_data;
  logic [7:0]  bist_addr;
  logic [13:0] bist_fail_bits;

  // Micro-op port and queue
  logic        accept_valid;
  logic [19:0] accept_data;
  logic        mma_window;
  logic [1:0]  drain_slot_busy;
  logic [1:0]  tile_draining;
  logic        bad_uop;
  logic        sequencer_busy;

  // Load port
  logic [3:0]   bank_busy;
  logic         scale_blocked;
  logic         beat_held;
  logic         beat_stays;
  logic         beat_to_buffer;
  logic         buffer_valid;
  logic [3:0]   load_bank_pending;
  logic         scale_beat_valid;
  logic         scale_beat_is_b;
  logic [4:0]   scale_beat;
  logic         pass_sees_register;
  logic         pass_sees_buffer;
  logic         element_write_request;
  logic [1:0]   element_write_bank;
  logic [5:0]   element_write_addr;
  logic [255:0] element_write_data;
  logic         element_write_grant;
  logic         scale_write_request;
  logic         scale_write_is_b;
  logic [7:0]   scale_write_addr;
  logic [31:0]  scale_write_data;
  logic         scale_write_grant;
  logic         forward_a_valid;
  logic [31:0]  forward_a_data;
  logic         forward_b_valid;
  logic [31:0]  forward_b_data;
  logic         bad_load;
  logic         load_busy;

  // Fetch
  logic        fetch_valid;
  logic        fetch_a_bank;
  logic        fetch_b_bank;
  logic [5:0]  fetch_a_addr;
  logic [5:0]  fetch_b_addr;
  logic [7:0]  fetch_a_scale_addr;
  logic [7:0]  fetch_b_scale_addr;
  logic        fetch_tile;
  logic        fetch_zero;
  logic [5:0]  fetch_index;
  logic [1:0]  fetch_a_format;
  logic [1:0]  fetch_b_format;

  // Memories
  logic [3:0]   bank_read;
  logic [3:0]   bank_write;
  logic [5:0]   bank_addr [4];
  logic [255:0] bank_write_data;
  logic [255:0] bank_read_data [4];
  logic [1:0]   scale_read;
  logic [1:0]   scale_write;
  logic [7:0]   scale_addr [2];
  logic [31:0]  scale_memory_write_data;
  logic [31:0]  scale_read_data [2];

  // Partitions
  logic         op_valid [4];
  logic         op_phase [4];
  logic         op_tile [4];
  logic         op_zero [4];
  logic [5:0]   op_index [4];
  logic [1:0]   op_a_format [4];
  logic [1:0]   op_b_format [4];
  logic [31:0]  op_a_elements [4];
  logic [127:0] op_b_elements [4];
  logic [7:0]   op_a_scale [4];
  logic [31:0]  op_b_scale [4];
  logic         partition_read [4];
  logic         partition_tile [4];
  logic [6:0]   partition_addr [4];
  logic [63:0]  partition_data [4];
  logic [1:0]   partition_fail [4];
  logic [7:0]   partition_fail_bits;
  logic         partition_rst_n;

  // Drain
  logic        drain_start;
  logic        drain_start_tile;
  logic        drain_reading;
  logic        drain_reads_done;
  logic        drain_last_taken;
  logic        drain_last_tile;
  logic        drain_busy;

  // BIST copies for the partitions
  logic        partition_bist_enable;
  logic        partition_bist_clear;
  logic        partition_bist_write;
  logic        partition_bist_read;
  logic        partition_bist_data;
  logic [7:0]  partition_bist_addr;

  mxu_control u_control (
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .uop_enable(uop_enable),
    .ports_hold(ports_hold),
    .unit_idle(unit_idle),
    .error_flags(error_flags),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .bist_fail_bits(bist_fail_bits)
  );

  assign error_flags = {bad_load, bad_uop};

  // Report idle once nothing accepted is left in the unit
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      unit_idle <= 1'b0;
    end else begin
      unit_idle <= !(sequencer_busy || load_busy || drain_busy);
    end
  end

  mxu_uop_port u_uop_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .uop_valid(uop_valid),
    .uop_ready(uop_ready),
    .uop_data(uop_data[19:0]),
    .uop_enable(uop_enable),
    .ports_hold(ports_hold),
    .mma_window(mma_window),
    .drain_slot_busy(drain_slot_busy),
    .tile_draining(tile_draining),
    .load_bank_pending(load_bank_pending),
    .accept_valid(accept_valid),
    .accept_data(accept_data)
  );

  mxu_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .accept_valid(accept_valid),
    .accept_data(accept_data),
    .mma_window(mma_window),
    .drain_slot_busy(drain_slot_busy),
    .tile_draining(tile_draining),
    .bad_uop(bad_uop),
    .beat_held(beat_held),
    .beat_stays(beat_stays),
    .beat_to_buffer(beat_to_buffer),
    .buffer_valid(buffer_valid),
    .scale_beat_valid(scale_beat_valid),
    .scale_beat_is_b(scale_beat_is_b),
    .scale_beat(scale_beat),
    .bank_busy(bank_busy),
    .scale_blocked(scale_blocked),
    .pass_sees_register(pass_sees_register),
    .pass_sees_buffer(pass_sees_buffer),
    .fetch_valid(fetch_valid),
    .fetch_a_bank(fetch_a_bank),
    .fetch_b_bank(fetch_b_bank),
    .fetch_a_addr(fetch_a_addr),
    .fetch_b_addr(fetch_b_addr),
    .fetch_a_scale_addr(fetch_a_scale_addr),
    .fetch_b_scale_addr(fetch_b_scale_addr),
    .fetch_tile(fetch_tile),
    .fetch_zero(fetch_zero),
    .fetch_index(fetch_index),
    .fetch_a_format(fetch_a_format),
    .fetch_b_format(fetch_b_format),
    .drain_reading(drain_reading),
    .drain_reads_done(drain_reads_done),
    .drain_last_taken(drain_last_taken),
    .drain_last_tile(drain_last_tile),
    .drain_start(drain_start),
    .drain_start_tile(drain_start_tile),
    .busy(sequencer_busy)
  );

  mxu_load_port u_load_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_addr(load_addr),
    .load_data(load_data),
    .ports_hold(ports_hold),
    .bank_busy(bank_busy),
    .scale_blocked(scale_blocked),
    .beat_held(beat_held),
    .beat_stays(beat_stays),
    .beat_to_buffer(beat_to_buffer),
    .buffer_valid(buffer_valid),
    .load_bank_pending(load_bank_pending),
    .scale_beat_valid(scale_beat_valid),
    .scale_beat_is_b(scale_beat_is_b),
    .scale_beat(scale_beat),
    .element_write_request(element_write_request),
    .element_write_bank(element_write_bank),
    .element_write_addr(element_write_addr),
    .element_write_data(element_write_data),
    .element_write_grant(element_write_grant),
    .scale_write_request(scale_write_request),
    .scale_write_is_b(scale_write_is_b),
    .scale_write_addr(scale_write_addr),
    .scale_write_data(scale_write_data),
    .scale_write_grant(scale_write_grant),
    .fetch_valid(fetch_valid),
    .fetch_a_scale_addr(fetch_a_scale_addr),
    .fetch_b_scale_addr(fetch_b_scale_addr),
    .pass_sees_register(pass_sees_register),
    .pass_sees_buffer(pass_sees_buffer),
    .forward_a_valid(forward_a_valid),
    .forward_a_data(forward_a_data),
    .forward_b_valid(forward_b_valid),
    .forward_b_data(forward_b_data),
    .bad_load(bad_load),
    .busy(load_busy)
  );

  mxu_cofetch_arbiter u_cofetch_arbiter (
    .bist_enable(bist_enable),
    .fetch_valid(fetch_valid),
    .fetch_a_bank(fetch_a_bank),
    .fetch_b_bank(fetch_b_bank),
    .fetch_a_addr(fetch_a_addr),
    .fetch_b_addr(fetch_b_addr),
    .fetch_a_scale_addr(fetch_a_scale_addr),
    .fetch_b_scale_addr(fetch_b_scale_addr),
    .element_write_request(element_write_request),
    .element_write_bank(element_write_bank),
    .element_write_addr(element_write_addr),
    .element_write_data(element_write_data),
    .element_write_grant(element_write_grant),
    .scale_write_request(scale_write_request),
    .scale_write_is_b(scale_write_is_b),
    .scale_write_addr(scale_write_addr),
    .scale_write_data(scale_write_data),
    .scale_write_grant(scale_write_grant),
    .bank_read(bank_read),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_write_data(bank_write_data),
    .scale_read(scale_read),
    .scale_write(scale_write),
    .scale_addr(scale_addr),
    .scale_write_data_out(scale_memory_write_data)
  );

  // Element banks
  mxu_bank_memory u_bank_a0 (
    .clk(clk),
    .scan_en(scan_en),
    .read(bank_read[0]),
    .write(bank_write[0]),
    .addr(bank_addr[0]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[0]),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .bist_fail(bist_fail_bits[0])
  );

  mxu_bank_memory u_bank_a1 (
    .clk(clk),
    .scan_en(scan_en),
    .read(bank_read[1]),
    .write(bank_write[1]),
    .addr(bank_addr[1]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[1]),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .bist_fail(bist_fail_bits[1])
  );

  mxu_bank_memory u_bank_b0 (
    .clk(clk),
    .scan_en(scan_en),
    .read(bank_read[2]),
    .write(bank_write[2]),
    .addr(bank_addr[2]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[2]),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .bist_fail(bist_fail_bits[2])
  );

  mxu_bank_memory u_bank_b1 (
    .clk(clk),
    .scan_en(scan_en),
    .read(bank_read[3]),
    .write(bank_write[3]),
    .addr(bank_addr[3]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[3]),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .bist_fail(bist_fail_bits[3])
  );

  // Scale banks
  mxu_scale_memory u_scale_a (
    .clk(clk),
    .scan_en(scan_en),
    .read(scale_read[0]),
    .write(scale_write[0]),
    .addr(scale_addr[0]),
    .write_data(scale_memory_write_data),
    .read_data(scale_read_data[0]),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .bist_fail(bist_fail_bits[4])
  );

  mxu_scale_memory u_scale_b (
    .clk(clk),
    .scan_en(scan_en),
    .read(scale_read[1]),
    .write(scale_write[1]),
    .addr(scale_addr[1]),
    .write_data(scale_memory_write_data),
    .read_data(scale_read_data[1]),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .bist_fail(bist_fail_bits[5])
  );

  mxu_broadcast u_broadcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fetch_valid(fetch_valid),
    .fetch_a_bank(fetch_a_bank),
    .fetch_b_bank(fetch_b_bank),
    .fetch_tile(fetch_tile),
    .fetch_zero(fetch_zero),
    .fetch_index(fetch_index),
    .fetch_a_format(fetch_a_format),
    .fetch_b_format(fetch_b_format),
    .bank_read_data(bank_read_data),
    .scale_read_data(scale_read_data),
    .forward_a_valid(forward_a_valid),
    .forward_a_data(forward_a_data),
    .forward_b_valid(forward_b_valid),
    .forward_b_data(forward_b_data),
    .op_valid(op_valid),
    .op_phase(op_phase),
    .op_tile(op_tile),
    .op_zero(op_zero),
    .op_index(op_index),
    .op_a_format(op_a_format),
    .op_b_format(op_b_format),
    .op_a_elements(op_a_elements),
    .op_b_elements(op_b_elements),
    .op_a_scale(op_a_scale),
    .op_b_scale(op_b_scale)
  );

  mxu_drain_collector u_drain_collector (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .drain_start(drain_start),
    .drain_start_tile(drain_start_tile),
    .drain_reading(drain_reading),
    .drain_reads_done(drain_reads_done),
    .drain_last_taken(drain_last_taken),
    .drain_last_tile(drain_last_tile),
    .partition_read(partition_read),
    .partition_tile(partition_tile),
    .partition_addr(partition_addr),
    .partition_data(partition_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .busy(drain_busy)
  );

  // Register the partition reset and BIST controls once in the channel
  always_ff @(posedge clk) begin
    partition_rst_n <= core_rst_n;
  end

  // Clear the BIST controls while either copy of the reset is low, so that they are low in every cycle of the
  // partition's reset from any start state
  always_ff @(posedge clk) begin
    if (!core_rst_n || !partition_rst_n) begin
      partition_bist_enable <= 1'b0;
      partition_bist_clear <= 1'b0;
      partition_bist_write <= 1'b0;
      partition_bist_read <= 1'b0;
    end else begin
      partition_bist_enable <= bist_enable;
      partition_bist_clear <= bist_clear;
      partition_bist_write <= bist_write;
      partition_bist_read <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    partition_bist_data <= bist_data;
    partition_bist_addr <= bist_addr;
  end

  // Register the partition fail bits on their way back
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      partition_fail_bits <= 8'd0;
    end else begin
      partition_fail_bits <= {partition_fail[3], partition_fail[2], partition_fail[1], partition_fail[0]};
    end
  end

  assign bist_fail_bits[13:6] = partition_fail_bits;

  // Partitions
  mxu_partition u_partition_nw (
    .clk(clk),
    .rst_n(partition_rst_n),
    .op_valid(op_valid[0]),
    .op_phase(op_phase[0]),
    .op_tile(op_tile[0]),
    .op_zero(op_zero[0]),
    .op_index(op_index[0]),
    .op_a_format(op_a_format[0]),
    .op_b_format(op_b_format[0]),
    .op_a_elements(op_a_elements[0]),
    .op_b_elements(op_b_elements[0]),
    .op_a_scale(op_a_scale[0]),
    .op_b_scale(op_b_scale[0]),
    .drain_read(partition_read[0]),
    .drain_tile(partition_tile[0]),
    .drain_addr(partition_addr[0]),
    .drain_data(partition_data[0]),
    .bist_enable(partition_bist_enable),
    .bist_clear(partition_bist_clear),
    .bist_write(partition_bist_write),
    .bist_read(partition_bist_read),
    .bist_data(partition_bist_data),
    .bist_addr(partition_bist_addr),
    .bist_fail(partition_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  mxu_partition u_partition_ne (
    .clk(clk),
    .rst_n(partition_rst_n),
    .op_valid(op_valid[1]),
    .op_phase(op_phase[1]),
    .op_tile(op_tile[1]),
    .op_zero(op_zero[1]),
    .op_index(op_index[1]),
    .op_a_format(op_a_format[1]),
    .op_b_format(op_b_format[1]),
    .op_a_elements(op_a_elements[1]),
    .op_b_elements(op_b_elements[1]),
    .op_a_scale(op_a_scale[1]),
    .op_b_scale(op_b_scale[1]),
    .drain_read(partition_read[1]),
    .drain_tile(partition_tile[1]),
    .drain_addr(partition_addr[1]),
    .drain_data(partition_data[1]),
    .bist_enable(partition_bist_enable),
    .bist_clear(partition_bist_clear),
    .bist_write(partition_bist_write),
    .bist_read(partition_bist_read),
    .bist_data(partition_bist_data),
    .bist_addr(partition_bist_addr),
    .bist_fail(partition_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  mxu_partition u_partition_sw (
    .clk(clk),
    .rst_n(partition_rst_n),
    .op_valid(op_valid[2]),
    .op_phase(op_phase[2]),
    .op_tile(op_tile[2]),
    .op_zero(op_zero[2]),
    .op_index(op_index[2]),
    .op_a_format(op_a_format[2]),
    .op_b_format(op_b_format[2]),
    .op_a_elements(op_a_elements[2]),
    .op_b_elements(op_b_elements[2]),
    .op_a_scale(op_a_scale[2]),
    .op_b_scale(op_b_scale[2]),
    .drain_read(partition_read[2]),
    .drain_tile(partition_tile[2]),
    .drain_addr(partition_addr[2]),
    .drain_data(partition_data[2]),
    .bist_enable(partition_bist_enable),
    .bist_clear(partition_bist_clear),
    .bist_write(partition_bist_write),
    .bist_read(partition_bist_read),
    .bist_data(partition_bist_data),
    .bist_addr(partition_bist_addr),
    .bist_fail(partition_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  mxu_partition u_partition_se (
    .clk(clk),
    .rst_n(partition_rst_n),
    .op_valid(op_valid[3]),
    .op_phase(op_phase[3]),
    .op_tile(op_tile[3]),
    .op_zero(op_zero[3]),
    .op_index(op_index[3]),
    .op_a_format(op_a_format[3]),
    .op_b_format(op_b_format[3]),
    .op_a_elements(op_a_elements[3]),
    .op_b_elements(op_b_elements[3]),
    .op_a_scale(op_a_scale[3]),
    .op_b_scale(op_b_scale[3]),
    .drain_read(partition_read[3]),
    .drain_tile(partition_tile[3]),
    .drain_addr(partition_addr[3]),
    .drain_data(partition_data[3]),
    .bist_enable(partition_bist_enable),
    .bist_clear(partition_bist_clear),
    .bist_write(partition_bist_write),
    .bist_read(partition_bist_read),
    .bist_data(partition_bist_data),
    .bist_addr(partition_bist_addr),
    .bist_fail(partition_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // Stitch the spine chains in layout
  assign scan_out[SCAN_CHAINS-1:4*PARTITION_SCAN_CHAINS] = '0;

  // Bound acceptance to the first phase-1 beat at the southern pins
  logic       mma_accepted;
  logic       south_first_beat;
  logic       first_beat_pending;
  logic [3:0] first_beat_wait;

  assign mma_accepted = accept_valid && accept_data[3:0] == OPCODE_MMA && accept_data[17:16] != 2'd3 && accept_data[19:18] != 2'd3;
  assign south_first_beat = op_valid[2] && op_phase[2] && op_index[2] == 6'd0 && op_valid[3] && op_phase[3] && op_index[3] == 6'd0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      first_beat_pending <= 1'b0;
      first_beat_wait <= 4'd0;
    end else if (mma_accepted) begin
      first_beat_pending <= 1'b1;
      first_beat_wait <= 4'd1;
    end else if (first_beat_pending) begin
      first_beat_pending <= !south_first_beat;
      first_beat_wait <= first_beat_wait + 4'd1;
    end
  end

  logic checks_armed;

  mxu_check_arm u_check_arm (
    .clk(clk),
    .reset_n(core_rst_n),
    .armed(checks_armed)
  );

  always_ff @(posedge clk) begin
    if (checks_armed && first_beat_pending) begin
      assert (south_first_beat || first_beat_wait < 4'(FIRST_BEAT_LIMIT))
        else $error("first phase-1 beat of an MMA reached the southern partitions late");
    end
  end

endmodule
