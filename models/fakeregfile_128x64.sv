// Behavioural model of the 128x64 register file macro
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic        fault;
  string       fault_name;

  // Arm the stuck bit when the plusarg names this instance
  initial begin
    fault = 1'b0;
    if ($value$plusargs("memory_fault=%s", fault_name)) begin
      fault = names_instance($sformatf("%m"), fault_name);
    end
  end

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

  // Replace the masked bits of the word
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Register the read word and hold it between reads
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (fault && raddr_in == 7'd5) begin
        rdata_out[0] <= 1'b1;
      end
    end
  end

endmodule
