// Drain collector
module mxu_drain_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Drain requests from the queue
  input  logic         drain_start,
  input  logic         drain_start_tile,
  output logic         drain_reading,
  output logic         drain_reads_done,
  output logic         drain_last_taken,
  output logic         drain_last_tile,

  // Partition drain ports
  output logic         partition_read [4],
  output logic         partition_tile [4],
  output logic [6:0]   partition_addr [4],
  input  logic [63:0]  partition_data [4],

  // Drain port
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [255:0] drain_data,
  output logic         drain_last,

  output logic         busy
);

  import mxu_pkg::*;

  localparam int FIFO_DEPTH = 4;

  // Cycles from a read at the northern pins to both halves of the beat in the collect registers
  localparam int RETURN_STAGES = DRAIN_READ_LATENCY + 2;

  logic         read_active;
  logic         read_tile;
  logic [6:0]   read_count;
  logic         read_issue;
  logic [2:0]   reserved;

  logic         north_read;
  logic         north_tile;
  logic [6:0]   north_addr;
  logic         south_read;
  logic         south_tile;
  logic [6:0]   south_addr;

  logic [RETURN_STAGES-1:0] return_valid;
  logic [RETURN_STAGES-1:0] return_last;
  logic [RETURN_STAGES-1:0] return_tile;
  logic [127:0] north_capture;
  logic [127:0] north_align;
  logic [127:0] south_capture;

  logic [255:0] fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_last;
  logic [FIFO_DEPTH-1:0] fifo_tile;
  logic [FIFO_DEPTH-1:0] fifo_clock;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   fifo_count;
  logic         fifo_write;
  logic         fifo_pop;

  logic         output_valid;
  logic         output_last;
  logic         output_tile;
  logic         output_clock;
  logic         taken;

  // Issue a read only while the FIFO has a free place to reserve for it
  assign read_issue = read_active && reserved < 3'(FIFO_DEPTH);
  assign drain_reads_done = read_issue && read_count == 7'd127;
  assign drain_reading = read_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else if (drain_start) begin
      read_active <= 1'b1;
    end else if (drain_reads_done) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      read_tile <= drain_start_tile;
      read_count <= 7'd0;
    end else if (read_issue) begin
      read_count <= read_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + 3'(read_issue) - 3'(fifo_pop);
    end
  end

  // Send the read to the northern pair, and one cycle later to the southern pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_read <= 1'b0;
      south_read <= 1'b0;
    end else begin
      north_read <= read_issue;
      south_read <= north_read;
    end
  end

  always_ff @(posedge clk) begin
    north_tile <= read_tile;
    north_addr <= read_count;
    south_tile <= north_tile;
    south_addr <= north_addr;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      partition_read[p] = p < 2 ? north_read : south_read;
      partition_tile[p] = p < 2 ? north_tile : south_tile;
      partition_addr[p] = p < 2 ? north_addr : south_addr;
    end
  end

  // Follow each read until its data is in the collect registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[RETURN_STAGES-2:0], north_read};
    end
  end

  always_ff @(posedge clk) begin
    return_last <= {return_last[RETURN_STAGES-2:0], north_addr == 7'd127};
    return_tile <= {return_tile[RETURN_STAGES-2:0], north_tile};
  end

  // Capture the northern words, then hold them one more cycle to meet the southern ones
  always_ff @(posedge clk) begin
    north_capture <= {partition_data[1], partition_data[0]};
    north_align <= north_capture;
    south_capture <= {partition_data[3], partition_data[2]};
  end

  // Write the beat into the skid FIFO
  assign fifo_write = return_valid[RETURN_STAGES-1];

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    mxu_clock_gate u_entry_gate (
      .clk(clk),
      .enable((fifo_write && write_pointer == 2'(e)) || !rst_n),
      .scan_en(scan_en),
      .gated_clk(fifo_clock[e])
    );

    logic [255:0] entry_data;
    logic         entry_last;
    logic         entry_tile;

    always_ff @(posedge fifo_clock[e]) begin
      entry_data <= {south_capture, north_align};
      entry_last <= return_last[RETURN_STAGES-1];
      entry_tile <= return_tile[RETURN_STAGES-1];
    end

    assign fifo_data[e] = entry_data;
    assign fifo_last[e] = entry_last;
    assign fifo_tile[e] = entry_tile;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_write) - 3'(fifo_pop);
    end
  end

  // Advance the output register on the edge that takes its beat. drain_ready reaches this enable before any
  // register, because a captured copy would come one cycle late and the beat would be sent twice.
  assign taken = output_valid && drain_ready;
  assign fifo_pop = fifo_count != 3'd0 && (!output_valid || taken);

  mxu_clock_gate u_output_gate (
    .clk(clk),
    .enable(fifo_pop || !rst_n),
    .scan_en(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    drain_data <= fifo_data[read_pointer];
    output_tile <= fifo_tile[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_last <= 1'b0;
      drain_last_taken <= 1'b0;
    end else begin
      output_valid <= fifo_pop || (output_valid && !taken);
      if (fifo_pop) begin
        output_last <= fifo_last[read_pointer];
      end else if (taken) begin
        output_last <= 1'b0;
      end
      drain_last_taken <= taken && output_last;
    end
  end

  always_ff @(posedge clk) begin
    drain_last_tile <= output_tile;
  end

  assign drain_valid = output_valid;
  assign drain_last = output_last;
  assign busy = read_active || reserved != 3'd0 || output_valid;

endmodule
