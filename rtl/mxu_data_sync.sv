// Sampled bus crossing
module mxu_data_sync #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_reset_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             destination_clk,
  input  logic             destination_reset_n,
  output logic [WIDTH-1:0] destination_data
);

  logic [WIDTH-1:0] snapshot;
  logic request_toggle;
  logic acknowledge_toggle;
  logic request_synced;
  logic acknowledge_synced;

  // Take a new snapshot once the last one has been acknowledged
  always_ff @(posedge source_clk) begin
    if (!source_reset_n) begin
      snapshot <= '0;
      request_toggle <= 1'b0;
    end else if (acknowledge_synced == request_toggle) begin
      snapshot <= source_data;
      request_toggle <= !request_toggle;
    end
  end

  mxu_sync u_request_sync (
    .clk(destination_clk),
    .rst_n(destination_reset_n),
    .async_in(request_toggle),
    .sync_out(request_synced)
  );

  // Capture the snapshot, which stays still until the acknowledge returns
  always_ff @(posedge destination_clk) begin
    if (!destination_reset_n) begin
      destination_data <= '0;
      acknowledge_toggle <= 1'b0;
    end else if (request_synced != acknowledge_toggle) begin
      destination_data <= snapshot;
      acknowledge_toggle <= request_synced;
    end
  end

  mxu_sync u_acknowledge_sync (
    .clk(source_clk),
    .rst_n(source_reset_n),
    .async_in(acknowledge_toggle),
    .sync_out(acknowledge_synced)
  );

endmodule
