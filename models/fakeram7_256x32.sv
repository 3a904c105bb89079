// Behavioural model of fakeram7_256x32
module fakeram7_256x32 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [31:0]  wd_in,
  output logic [31:0]  rd_out
);

  logic [31:0] memory [0:255];
  logic stuck_bit;

  // Arm the stuck-at-1 fault on bit 0 of word 5 when +memory_fault names this instance
  initial begin
    string fault_name;
    string instance_name;
    stuck_bit = 1'b0;
    instance_name = $sformatf("%m");
    if ($value$plusargs("memory_fault=%s", fault_name)) begin
      if (fault_name.len() > 0) begin
        for (int i = 0; i + fault_name.len() <= instance_name.len(); i++) begin
          if (instance_name.substr(i, i + fault_name.len() - 1) == fault_name) begin
            stuck_bit = 1'b1;
          end
        end
      end
    end
    if (stuck_bit) begin
      $display("%m: stuck-at-1 fault on bit 0 of word 5");
    end
  end

  // Write replaces the word, read registers it, otherwise rd_out holds
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
        if (stuck_bit && addr_in == 8'd5) begin
          rd_out[0] <= 1'b1;
        end
      end
    end
  end

endmodule
