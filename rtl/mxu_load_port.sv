// Load port and scale write buffer
module mxu_load_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [8:0]   load_addr,
  input  logic [255:0] load_data,
  input  logic         ports_hold,

  // Hazards against earlier micro-ops
  input  logic [3:0]   bank_busy,
  input  logic         scale_blocked,
  output logic         beat_held,
  output logic         beat_stays,
  output logic         beat_to_buffer,
  output logic         buffer_valid,
  output logic [3:0]   load_bank_pending,
  output logic         scale_beat_valid,
  output logic         scale_beat_is_b,
  output logic [4:0]   scale_beat,

  // Element and scale writes
  output logic         element_write_request,
  output logic [1:0]   element_write_bank,
  output logic [5:0]   element_write_addr,
  output logic [255:0] element_write_data,
  input  logic         element_write_grant,
  output logic         scale_write_request,
  output logic         scale_write_is_b,
  output logic [7:0]   scale_write_addr,
  output logic [31:0]  scale_write_data,
  input  logic         scale_write_grant,

  // Scale forwarding to the running pass
  input  logic         fetch_valid,
  input  logic [7:0]   fetch_a_scale_addr,
  input  logic [7:0]   fetch_b_scale_addr,
  input  logic         pass_sees_register,
  input  logic         pass_sees_buffer,
  output logic         forward_a_valid,
  output logic [31:0]  forward_a_data,
  output logic         forward_b_valid,
  output logic [31:0]  forward_b_data,

  output logic         bad_load,
  output logic         busy
);

  logic         offer_valid;
  logic [8:0]   offer_addr;
  logic [255:0] offer_data;
  logic         offer_fresh;
  logic         ready;
  logic         ready_delayed;
  logic         transfer;
  logic         held;
  logic         beat_valid;
  logic         beat_leaves;
  logic         capture_enable;
  logic         data_clock;
  logic         is_element;
  logic         is_scale;
  logic         is_bad;
  logic         element_request;
  logic         scale_moves;
  logic [7:0]   buffer_mask;
  logic         buffer_is_b;
  logic [4:0]   buffer_beat;
  logic [255:0] buffer_data;
  logic         buffer_clock;
  logic [2:0]   buffer_word;
  logic         register_hit_a;
  logic         register_hit_b;
  logic         buffer_hit_a;
  logic         buffer_hit_b;

  // Capture the pins, and freeze the beat register while it holds an accepted beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_fresh <= 1'b0;
    end else begin
      offer_valid <= load_valid;
      offer_fresh <= capture_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_enable) begin
      offer_addr <= load_addr;
    end
  end

  mxu_clock_gate u_data_gate (
    .clk(clk),
    .enable(capture_enable || !rst_n),
    .scan_en(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    offer_data <= load_data;
  end

  // Track the accepted beat
  assign transfer = offer_valid && ready_delayed;
  assign beat_valid = transfer || held;
  assign beat_stays = beat_valid && !beat_leaves;
  assign capture_enable = !beat_stays;
  assign beat_held = held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= beat_stays;
    end
  end

  // Decode the destination
  assign is_element = !offer_addr[8];
  assign is_scale = offer_addr[8] && offer_addr[7:6] == 2'b00;
  assign is_bad = offer_addr[8] && offer_addr[7:6] != 2'b00;

  // Retire the beat into a bank, into the buffer, or drop it
  assign element_request = beat_valid && is_element && !bank_busy[offer_addr[7:6]];
  assign scale_moves = beat_valid && is_scale && !scale_blocked && buffer_mask == 8'd0;
  assign beat_leaves = (beat_valid && is_bad) || (element_request && element_write_grant) || scale_moves;
  assign beat_to_buffer = scale_moves;

  assign element_write_request = element_request;
  assign element_write_bank = offer_addr[7:6];
  assign element_write_addr = offer_addr[5:0];
  assign element_write_data = offer_data;

  assign scale_beat_valid = beat_valid && is_scale;
  assign scale_beat_is_b = offer_addr[5];
  assign scale_beat = offer_addr[4:0];

  // Flag element banks with a load that a micro-op offered now must see
  always_comb begin
    load_bank_pending = 4'd0;
    if ((beat_valid || ready) && is_element) begin
      load_bank_pending[offer_addr[7:6]] = 1'b1;
    end
  end

  // Raise ready for one transfer of a held offer, once the beat register is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      ready_delayed <= 1'b0;
    end else begin
      ready <= offer_valid && offer_fresh && !ready && !ready_delayed && !beat_stays && !ports_hold;
      ready_delayed <= ready;
    end
  end

  assign load_ready = ready;

  // Keep the error sticky until reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_load <= 1'b0;
    end else if (beat_valid && is_bad) begin
      bad_load <= 1'b1;
    end
  end

  // Fill the scale write buffer
  mxu_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(scale_moves || !rst_n),
    .scan_en(scan_en),
    .gated_clk(buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_data <= offer_data;
    buffer_is_b <= offer_addr[5];
    buffer_beat <= offer_addr[4:0];
  end

  // Write the lowest pending word in each free cycle
  always_comb begin
    buffer_word = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (buffer_mask[w]) begin
        buffer_word = 3'(w);
      end
    end
  end

  assign buffer_valid = buffer_mask != 8'd0;
  assign scale_write_request = buffer_valid;
  assign scale_write_is_b = buffer_is_b;
  assign scale_write_addr = {buffer_beat, buffer_word};
  assign scale_write_data = buffer_data[32 * buffer_word +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_mask <= 8'd0;
    end else if (scale_moves) begin
      buffer_mask <= 8'hFF;
    end else if (scale_write_grant) begin
      buffer_mask[buffer_word] <= 1'b0;
    end
  end

  // Forward scale words that the running pass must see, the newer beat first
  assign register_hit_a = beat_valid && is_scale && !offer_addr[5] && offer_addr[4:0] == fetch_a_scale_addr[7:3] && pass_sees_register;
  assign register_hit_b = beat_valid && is_scale && offer_addr[5] && offer_addr[4:0] == fetch_b_scale_addr[7:3] && pass_sees_register;
  assign buffer_hit_a = buffer_mask[fetch_a_scale_addr[2:0]] && !buffer_is_b && buffer_beat == fetch_a_scale_addr[7:3] && pass_sees_buffer;
  assign buffer_hit_b = buffer_mask[fetch_b_scale_addr[2:0]] && buffer_is_b && buffer_beat == fetch_b_scale_addr[7:3] && pass_sees_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_a_valid <= 1'b0;
      forward_b_valid <= 1'b0;
    end else begin
      forward_a_valid <= fetch_valid && (register_hit_a || buffer_hit_a);
      forward_b_valid <= fetch_valid && (register_hit_b || buffer_hit_b);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      if (register_hit_a) begin
        forward_a_data <= offer_data[32 * fetch_a_scale_addr[2:0] +: 32];
      end else begin
        forward_a_data <= buffer_data[32 * fetch_a_scale_addr[2:0] +: 32];
      end
      if (register_hit_b) begin
        forward_b_data <= offer_data[32 * fetch_b_scale_addr[2:0] +: 32];
      end else begin
        forward_b_data <= buffer_data[32 * fetch_b_scale_addr[2:0] +: 32];
      end
    end
  end

  assign busy = beat_valid || buffer_valid;

endmodule
