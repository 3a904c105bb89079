// Behavioural model of fakeram7_64x256
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:63];
  logic stuck_bit;

  // Match the fault name against this instance's path. Each dot-separated part
  // of the name must appear, in order, within a part of the path, so that the
  // names that a flattened netlist gives (escaped, with prefixes) still match.
  function automatic logic names_instance(input string path, input string name);
    string path_parts [$];
    string name_parts [$];
    int    next;
    if (name.len() == 0) begin
      return 1'b0;
    end
    split_name(path, path_parts);
    split_name(name, name_parts);
    next = 0;
    foreach (name_parts[n]) begin
      while (next < path_parts.size() && !contains(path_parts[next], name_parts[n])) begin
        next++;
      end
      if (next == path_parts.size()) begin
        return 1'b0;
      end
      next++;
    end
    return 1'b1;
  endfunction

  function automatic void split_name(input string text, output string parts [$]);
    string part;
    part = "";
    parts = {};
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ".") begin
        parts.push_back(part);
        part = "";
      end else if (text[i] != "\\" && text[i] != " ") begin
        part = {part, text.substr(i, i)};
      end
    end
    parts.push_back(part);
  endfunction

  function automatic logic contains(input string text, input string part);
    if (part.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Arm the stuck-at-1 fault on bit 0 of word 5 when +memory_fault names this instance
  initial begin
    string fault_name;
    string instance_name;
    stuck_bit = 1'b0;
    instance_name = $sformatf("%m");
    if ($value$plusargs("memory_fault=%s", fault_name)) begin
      stuck_bit = names_instance(instance_name, fault_name);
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
        if (stuck_bit && addr_in == 6'd5) begin
          rd_out[0] <= 1'b1;
        end
      end
    end
  end

endmodule
