// Ilorin-MXU port protocol checks
`timescale 1ns / 1ps
module mxu_port_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         uop_valid,
  input  logic         uop_ready,
  input  logic [63:0]  uop_data,
  input  logic         load_valid,
  input  logic         load_ready,
  input  logic [8:0]   load_addr,
  input  logic [255:0] load_data,
  input  logic         drain_valid,
  input  logic         drain_ready,
  input  logic [255:0] drain_data,
  input  logic         drain_last,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pready,
  output int           failures
);

  int core_edges_low;
  int core_edges_high;
  int apb_edges_low;
  int apb_edges_high;
  int beat_count;

  logic         last_uop_valid;
  logic         last_uop_fire;
  logic [63:0]  last_uop_data;
  logic         last_load_valid;
  logic         last_load_fire;
  logic [8:0]   last_load_addr;
  logic [255:0] last_load_data;
  logic         last_drain_stalled;
  logic [255:0] last_drain_data;
  logic         last_drain_last;

  initial begin
    failures = 0;
    core_edges_low = 0;
    core_edges_high = 0;
    apb_edges_low = 0;
    apb_edges_high = 0;
    beat_count = 0;
    last_uop_valid = 0;
    last_uop_fire = 0;
    last_load_valid = 0;
    last_load_fire = 0;
    last_drain_stalled = 0;
  end

  function automatic void report(input string message);
    failures++;
    $display("BENCH FAIL: %s at %0t", message, $time);
    $error("%s", message);
  endfunction

  // Check the core ports at every clk edge
  always @(posedge clk) begin : core_checks
    bit closed;
    bit open;
    bit uop_fire;
    bit load_fire;
    bit drain_fire;

    // Count edges since the reset pin last moved
    if (!rst_n) begin
      core_edges_low = core_edges_low + 1;
      core_edges_high = 0;
    end else begin
      if (core_edges_high < 1000000)
        core_edges_high = core_edges_high + 1;
      core_edges_low = 0;
    end

    // The logic is in reset from the third edge after the pin falls up to the
    // third edge after it rises, so a transfer from edge 4 on is illegal.
    closed = (!rst_n && core_edges_low >= 4) || (rst_n && core_edges_high <= 3);
    open = rst_n && core_edges_high > 3;
    uop_fire = uop_valid && uop_ready;
    load_fire = load_valid && load_ready;
    drain_fire = drain_valid && drain_ready;

    if (closed) begin
      assert (!uop_fire) else report("uop port accepted a transfer while the core domain is in reset");
      assert (!load_fire) else report("load port accepted a transfer while the core domain is in reset");
      assert (!drain_valid) else report("drain_valid high while the core domain is in reset");
    end

    if (open) begin
      assert (!$isunknown({uop_ready, load_ready, drain_valid}))
        else report("core handshake output unknown after reset");
      if (drain_valid)
        assert (!$isunknown(drain_last)) else report("drain_last unknown on a beat");

      // The unit sees an offer one cycle after it appears
      assert (!(uop_fire && !last_uop_valid)) else report("uop transfer in the first cycle of an offer");
      assert (!(load_fire && !last_load_valid)) else report("load transfer in the first cycle of an offer");

      // Offers are held until taken
      if (last_uop_valid && !last_uop_fire)
        assert (uop_valid && uop_data === last_uop_data) else report("uop offer withdrawn or changed");
      if (last_load_valid && !last_load_fire)
        assert (load_valid && load_addr === last_load_addr && load_data === last_load_data)
          else report("load offer withdrawn or changed");

      // A drain beat is held until taken
      if (last_drain_stalled)
        assert (drain_valid && drain_data === last_drain_data && drain_last === last_drain_last)
          else report("drain beat withdrawn or changed before it was taken");

      // drain_last marks beat 127 exactly
      if (drain_fire) begin
        assert (drain_last == (beat_count == 127))
          else report($sformatf("drain_last is %0b on beat %0d", drain_last, beat_count));
        beat_count = (beat_count + 1) % 128;
      end
    end else begin
      beat_count = 0;
    end

    last_uop_valid = uop_valid;
    last_uop_fire = uop_fire;
    last_uop_data = uop_data;
    last_load_valid = load_valid;
    last_load_fire = load_fire;
    last_load_addr = load_addr;
    last_load_data = load_data;
    last_drain_stalled = open && drain_valid && !drain_ready;
    last_drain_data = drain_data;
    last_drain_last = drain_last;
  end

  // Check the APB port at every pclk edge
  always @(posedge pclk) begin : apb_checks
    bit closed;
    bit open;

    if (!presetn) begin
      apb_edges_low = apb_edges_low + 1;
      apb_edges_high = 0;
    end else begin
      if (apb_edges_high < 1000000)
        apb_edges_high = apb_edges_high + 1;
      apb_edges_low = 0;
    end
    closed = (!presetn && apb_edges_low >= 4) || (presetn && apb_edges_high <= 3);
    open = presetn && apb_edges_high > 3;

    if (closed)
      assert (!(apb_psel && apb_penable && apb_pready))
        else report("APB access completed while the APB domain is in reset");
    if (open && apb_psel && apb_penable) begin
      assert (!$isunknown(apb_pready)) else report("apb_pready unknown in an access cycle");
      assert (apb_pready) else report("apb_pready low in the access cycle outside reset");
    end
  end

endmodule
