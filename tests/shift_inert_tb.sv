// Memories inert during scan shift
`timescale 1ns / 100fs

// Core clock period, 1.111 ns unless the run gives the level's own
`ifndef CLK_PERIOD_NS
`define CLK_PERIOD_NS 1.111
`endif

package shift_inert_pkg;
  string names[$];
  string read_pins[$];
  string write_pins[$];
  longint read_edges[$];
  longint write_edges[$];
  longint violations[$];
  bit enabled[$];
  bit shifting;
  int episode;
  string episode_name;

  function automatic int add(input string name, input string read_pin, input string write_pin);
    names.push_back(name);
    read_pins.push_back(read_pin);
    write_pins.push_back(write_pin);
    read_edges.push_back(0);
    write_edges.push_back(0);
    violations.push_back(0);
    enabled.push_back(1'b0);
    return names.size() - 1;
  endfunction

  function automatic void report(input int id, input string pin, input int edge_number);
    if (violations[id] == 0)
      $display("shift_inert: FAIL, %s %s active at edge %0d of the shift (%s)", names[id], pin, edge_number, episode_name);
    violations[id]++;
  endfunction

  function automatic int count_enabled();
    int count;
    count = 0;
    foreach (enabled[i])
      count += enabled[i];
    return count;
  endfunction
endpackage

// Watch the enable pins of one macro at the rising edges of its own clock pins
module shift_inert_probe #(
  parameter string READ_PIN = "",
  parameter string WRITE_PIN = ""
) (
  input logic read_clock,
  input logic read_enable,
  input logic write_clock,
  input logic write_enable
);
  int id;
  int read_episode;
  int read_count;
  int write_episode;
  int write_count;

  initial begin
    string path;
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 7);
    if (path.len() > 19 && path.substr(0, 18) == "shift_inert_tb.dut.")
      path = path.substr(19, path.len() - 1);
    id = shift_inert_pkg::add(path, READ_PIN, WRITE_PIN);
  end

  always @(read_enable or write_enable)
    shift_inert_pkg::enabled[id] = read_enable !== 1'b0 || (WRITE_PIN != "" && write_enable !== 1'b0);

  always @(posedge read_clock) begin
    if (shift_inert_pkg::shifting) begin
      if (read_episode != shift_inert_pkg::episode) begin
        read_episode = shift_inert_pkg::episode;
        read_count = 0;
      end
      read_count++;
      shift_inert_pkg::read_edges[id]++;
      if (read_enable !== 1'b0)
        shift_inert_pkg::report(id, READ_PIN, read_count);
    end
  end

  always @(posedge write_clock) begin
    if (shift_inert_pkg::shifting && WRITE_PIN != "") begin
      if (write_episode != shift_inert_pkg::episode) begin
        write_episode = shift_inert_pkg::episode;
        write_count = 0;
      end
      write_count++;
      shift_inert_pkg::write_edges[id]++;
      if (write_enable !== 1'b0)
        shift_inert_pkg::report(id, WRITE_PIN, write_count);
    end
  end
endmodule

// The single-port macros take reads and writes on ce_in, and we_in only selects between them.
bind fakeram7_64x256 shift_inert_probe #(.READ_PIN("ce_in")) probe (
  .read_clock(clk), .read_enable(ce_in), .write_clock(1'b0), .write_enable(1'b0));
bind fakeram7_256x32 shift_inert_probe #(.READ_PIN("ce_in")) probe (
  .read_clock(clk), .read_enable(ce_in), .write_clock(1'b0), .write_enable(1'b0));
bind fakeregfile_128x64 shift_inert_probe #(.READ_PIN("ren_in"), .WRITE_PIN("wen_in")) probe (
  .read_clock(rclk), .read_enable(ren_in), .write_clock(wclk), .write_enable(wen_in));

module shift_inert_tb;
  localparam int CHAINS = 48;
  localparam int MACROS = 14;
  localparam int SHIFT_CYCLES = `SHIFT_CYCLES;
  localparam real CLK_HALF = `CLK_PERIOD_NS / 2;
  localparam real SHIFT_HALF = 5.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam int BIST_WAIT_LIMIT = 4000;
  localparam logic [11:0] BIST_CONTROL = 12'h010;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         uop_valid;
  logic         uop_ready;
  logic [63:0]  uop_data;
  logic         load_valid;
  logic         load_ready;
  logic [8:0]   load_addr;
  logic [255:0] load_data;
  logic         drain_valid;
  logic         drain_ready;
  logic [255:0] drain_data;
  logic         drain_last;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic         bist_done;
  logic         bist_fail;

  mxu_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .uop_valid   (uop_valid),
    .uop_ready   (uop_ready),
    .uop_data    (uop_data),
    .load_valid  (load_valid),
    .load_ready  (load_ready),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_data  (drain_data),
    .drain_last  (drain_last),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // Core clock at 900 MHz, slowed to the 100 MHz shift clock in scan mode
  real clk_half;
  initial begin
    clk_half = CLK_HALF;
    clk = 1'b0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(0.37);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  int failures;
  task automatic fail(input string message);
    failures++;
    $display("shift_inert: FAIL, %s", message);
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  // Random MMA micro-ops, with a DRAIN now and then
  function automatic logic [63:0] random_uop();
    logic [63:0] uop;
    uop = {$urandom, $urandom};
    uop[3:0] = $urandom_range(7, 0) == 0 ? 4'd2 : 4'd1;
    uop[17:16] = $urandom_range(2, 0);
    uop[19:18] = $urandom_range(2, 0);
    return uop;
  endfunction

  // Drive the core ports: random traffic under the handshakes, random levels in shift, idle otherwise
  bit traffic;
  int uops_taken;
  int loads_taken;
  always @(posedge clk) begin
    if (traffic && uop_valid === 1'b1 && uop_ready === 1'b1)
      uops_taken++;
    if (traffic && load_valid === 1'b1 && load_ready === 1'b1)
      loads_taken++;
    if (shift_inert_pkg::shifting) begin
      uop_valid <= $urandom_range(1, 0);
      uop_data <= {$urandom, $urandom};
      load_valid <= $urandom_range(1, 0);
      load_addr <= $urandom;
      load_data <= random_word();
      drain_ready <= $urandom_range(1, 0);
    end else if (traffic) begin
      if (uop_valid !== 1'b1 || uop_ready === 1'b1) begin
        uop_valid <= $urandom_range(1, 0);
        uop_data <= random_uop();
      end
      if (load_valid !== 1'b1 || load_ready === 1'b1) begin
        load_valid <= $urandom_range(1, 0);
        load_addr <= $urandom_range(9'h13f, 0);
        load_data <= random_word();
      end
      drain_ready <= $urandom_range(1, 0);
    end else begin
      uop_valid <= 1'b0;
      load_valid <= 1'b0;
      drain_ready <= 1'b1;
    end
  end

  // One APB access, inputs driven 1 ns after the pclk edge
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 100);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("the write to %h got pready %b, pslverr %b", address, apb_pready, apb_pslverr));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Reset both domains in functional mode
  task automatic reset_unit();
    scan_en = 1'b0;
    test_mode = 1'b0;
    traffic = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);
  endtask

  // Enter scan mode between clock edges and shift random bits into every chain
  // The first rising edge after scan_en comes half a core period later, at speed, and is checked like the rest.
  task automatic shift(input string episode);
    shift_inert_pkg::episode++;
    shift_inert_pkg::episode_name = episode;
    $display("shift_inert: %s, scan_en and test_mode rise with %0d of %0d macros enabled",
             episode, shift_inert_pkg::count_enabled(), MACROS);
    scan_en = 1'b1;
    test_mode = 1'b1;
    traffic = 1'b0;
    shift_inert_pkg::shifting = 1'b1;
    clk_half = SHIFT_HALF;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $urandom_range(1, 0);
      if ((cycle + 1) % 200 == 0)
        $display("shift_inert: %s, %0d cycles shifted", episode, cycle + 1);
    end
    shift_inert_pkg::shifting = 1'b0;
    clk_half = CLK_HALF;
    @(negedge clk);
  endtask

  initial begin
    int wait_cycles;
    int waited;
    failures = 0;
    traffic = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    uop_valid = 1'b0;
    uop_data = '0;
    load_valid = 1'b0;
    load_addr = '0;
    load_data = '0;
    drain_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    shift_inert_pkg::shifting = 1'b0;
    shift_inert_pkg::episode = 0;
    #1;
    $display("shift_inert: %0d macros found, %0d shift cycles an episode", shift_inert_pkg::names.size(), SHIFT_CYCLES);
    if (shift_inert_pkg::names.size() != MACROS)
      fail($sformatf("%0d macros found, expected %0d", shift_inert_pkg::names.size(), MACROS));

    // Episode 1: loads and micro-ops in flight
    reset_unit();
    wait_cycles = $urandom_range(800, 300);
    $display("shift_inert: traffic, %0d core cycles of random loads and micro-ops", wait_cycles);
    traffic = 1'b1;
    uops_taken = 0;
    loads_taken = 0;
    repeat (wait_cycles) @(posedge clk);
    @(negedge clk);
    #0.01;
    $display("shift_inert: traffic, %0d micro-ops and %0d load beats taken", uops_taken, loads_taken);
    shift("traffic");

    // Episode 2: a BIST session, scan mode entered where every macro is enabled
    reset_unit();
    apb_write(BIST_CONTROL, 32'h1);
    $display("shift_inert: bist, session started, waiting for every macro to be enabled");
    waited = 0;
    do begin
      @(negedge clk);
      #0.01;
      waited++;
    end while (shift_inert_pkg::count_enabled() != MACROS && waited < BIST_WAIT_LIMIT);
    if (shift_inert_pkg::count_enabled() != MACROS)
      fail($sformatf("no core cycle in %0d with every macro enabled", BIST_WAIT_LIMIT));
    shift("bist");

    // Episode 3: a BIST session, scan mode entered at a random cycle
    reset_unit();
    apb_write(BIST_CONTROL, 32'h1);
    wait_cycles = $urandom_range(2600, 1);
    $display("shift_inert: bist at random, session started, scan mode in %0d core cycles", wait_cycles);
    repeat (wait_cycles) @(posedge clk);
    @(negedge clk);
    #0.01;
    shift("bist at random");

    // Edges checked on every macro
    foreach (shift_inert_pkg::names[i]) begin
      if (shift_inert_pkg::write_pins[i] == "")
        $display("shift_inert: %s, %0d %s edges, %0d active",
                 shift_inert_pkg::names[i], shift_inert_pkg::read_edges[i], shift_inert_pkg::read_pins[i],
                 shift_inert_pkg::violations[i]);
      else
        $display("shift_inert: %s, %0d %s and %0d %s edges, %0d active",
                 shift_inert_pkg::names[i], shift_inert_pkg::read_edges[i], shift_inert_pkg::read_pins[i],
                 shift_inert_pkg::write_edges[i], shift_inert_pkg::write_pins[i], shift_inert_pkg::violations[i]);
      if (shift_inert_pkg::read_edges[i] == 0 || (shift_inert_pkg::write_pins[i] != "" && shift_inert_pkg::write_edges[i] == 0))
        fail($sformatf("%s saw no clock edge in shift", shift_inert_pkg::names[i]));
      if (shift_inert_pkg::violations[i] != 0)
        failures++;
    end

    if (failures == 0)
      $display("shift_inert: PASS, %0d macros, no enable active on any edge in shift", MACROS);
    else
      $error("shift_inert: FAIL, %0d findings", failures);
    $finish;
  end
endmodule
