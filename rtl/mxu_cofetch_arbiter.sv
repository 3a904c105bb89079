// Co-fetch arbiter
module mxu_cofetch_arbiter (
  input  logic         bist_enable,

  // Fetch of the running pass
  input  logic         fetch_valid,
  input  logic         fetch_a_bank,
  input  logic         fetch_b_bank,
  input  logic [5:0]   fetch_a_addr,
  input  logic [5:0]   fetch_b_addr,
  input  logic [7:0]   fetch_a_scale_addr,
  input  logic [7:0]   fetch_b_scale_addr,

  // Core writes
  input  logic         element_write_request,
  input  logic [1:0]   element_write_bank,
  input  logic [5:0]   element_write_addr,
  input  logic [255:0] element_write_data,
  output logic         element_write_grant,
  input  logic         scale_write_request,
  input  logic         scale_write_is_b,
  input  logic [7:0]   scale_write_addr,
  input  logic [31:0]  scale_write_data,
  output logic         scale_write_grant,

  // Element banks a0, a1, b0, b1
  output logic [3:0]   bank_read,
  output logic [3:0]   bank_write,
  output logic [5:0]   bank_addr [4],
  output logic [255:0] bank_write_data,

  // Scale banks a, b
  output logic [1:0]   scale_read,
  output logic [1:0]   scale_write,
  output logic [7:0]   scale_addr [2],
  output logic [31:0]  scale_write_data_out
);

  logic [3:0] fetch_reads;
  logic [3:0] write_wants;
  logic [1:0] scale_wants;

  // Give each fetched bank to the pass, and the rest to the core write
  assign fetch_reads[0] = fetch_valid && !fetch_a_bank;
  assign fetch_reads[1] = fetch_valid && fetch_a_bank;
  assign fetch_reads[2] = fetch_valid && !fetch_b_bank;
  assign fetch_reads[3] = fetch_valid && fetch_b_bank;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_wants[b] = element_write_request && element_write_bank == 2'(b);
    end
  end

  assign bank_read = bist_enable ? 4'd0 : fetch_reads;
  assign bank_write = bist_enable ? 4'd0 : write_wants & ~fetch_reads;
  assign element_write_grant = bank_write != 4'd0;
  assign bank_write_data = element_write_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (fetch_reads[b]) begin
        bank_addr[b] = b < 2 ? fetch_a_addr : fetch_b_addr;
      end else begin
        bank_addr[b] = element_write_addr;
      end
    end
  end

  // Read both scale banks with every fetch, and write scales in the cycles between
  assign scale_wants[0] = scale_write_request && !scale_write_is_b;
  assign scale_wants[1] = scale_write_request && scale_write_is_b;

  assign scale_read = bist_enable ? 2'd0 : {2{fetch_valid}};
  assign scale_write = bist_enable || fetch_valid ? 2'd0 : scale_wants;
  assign scale_write_grant = scale_write != 2'd0;
  assign scale_write_data_out = scale_write_data;
  assign scale_addr[0] = fetch_valid ? fetch_a_scale_addr : scale_write_addr;
  assign scale_addr[1] = fetch_valid ? fetch_b_scale_addr : scale_write_addr;

endmodule
