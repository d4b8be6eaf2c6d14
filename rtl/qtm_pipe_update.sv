// Event port and update pipeline of one partition.
// An event is registered at S0, reads its bank of the update copy at S1 and
// gets the read data at S2. S3 picks the youngest in-flight result of the same
// queue (one to four cycles ahead) in place of the macro data and adds the
// delta, and S4 builds the rest of the record, which the store writes at S5.
module qtm_pipe_update #(
  parameter int QUEUES = 512
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             ready,

  input  logic             evt_valid,
  input  logic [8:0]       evt_queue,
  input  logic [6:0]       evt_delta,
  input  logic             ep_flip,
  input  logic [1:0]       ep_tag,

  output logic             flip,
  output logic [1:0]       epoch_tag,
  output logic [1:0]       previous_tag,

  output logic [3:0]       u_read_enable,
  output logic [6:0]       u_read_address,
  input  logic [3:0][63:0] u_read_data,

  output logic             s1_valid,
  output logic [8:0]       s1_queue,
  input  logic             first_touch,
  input  logic [17:0]      rise,
  input  logic [17:0]      fall,
  input  logic             parity_inject,

  output logic             s2_first_touch,
  output logic [8:0]       s2_queue,

  output logic             write_valid,
  output logic [8:0]       write_queue,
  output logic [63:0]      write_record,
  output logic             shadow_write,
  output logic [63:0]      shadow_record,

  output logic             drop_event,
  output logic             saturate_event,
  output logic             parity_event,
  output logic             inject_taken,

  output logic             bst_valid,
  output logic [8:0]       bst_queue,
  output logic [17:0]      bst_depth,
  output logic [1:0]       bst_tag
);

  // S0 port registers
  logic       in_range;
  logic       s0_valid;
  logic       s0_drop;
  logic [8:0] s0_queue;
  logic [6:0] s0_delta;

  if (QUEUES < 512) begin : range_check
    assign in_range = {1'b0, evt_queue} < 10'(QUEUES);
  end else begin : full_range
    assign in_range = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_drop <= 1'b0;
      flip <= 1'b0;
      epoch_tag <= 2'd0;
      previous_tag <= 2'd0;
    end else begin
      s0_valid <= evt_valid && ready && in_range;
      s0_drop <= evt_valid && ready && !in_range;
      flip <= ep_flip;
      if (ep_flip) begin
        epoch_tag <= ep_tag;
        previous_tag <= epoch_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    s0_queue <= evt_queue;
    s0_delta <= evt_delta;
  end

  assign drop_event = s0_drop;

  // U read
  assign u_read_address = s0_queue[8:2];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      u_read_enable[bank] = s0_valid && s0_queue[1:0] == 2'(bank);
    end
  end

  // S1
  logic [6:0] s1_delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_queue <= s0_queue;
    s1_delta <= s0_delta;
  end

  // Forward compares against the events that will be one to four cycles
  // ahead when this one reaches S3, registered so S3 only selects.
  logic        s2_valid;
  logic        s3_valid;
  logic [8:0]  s3_queue;
  logic        s4_valid;
  logic [8:0]  s4_queue;
  logic        s5_valid;
  logic [8:0]  s5_queue;
  logic [3:0]  match;

  assign match[0] = s2_valid && s2_queue == s1_queue;
  assign match[1] = s3_valid && s3_queue == s1_queue;
  assign match[2] = s4_valid && s4_queue == s1_queue;
  assign match[3] = s5_valid && s5_queue == s1_queue;

  // S2
  logic        s2_first;
  logic [6:0]  s2_delta;
  logic [1:0]  s2_tag;
  logic [17:0] s2_rise;
  logic [17:0] s2_fall;
  logic        s2_use_macro;
  logic [3:0]  s2_use_history;
  logic [63:0] s2_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_queue <= s1_queue;
    s2_delta <= s1_delta;
    s2_first <= first_touch;
    s2_tag <= epoch_tag;
    s2_rise <= rise;
    s2_fall <= fall;
    s2_use_macro <= match == 4'b0000;
    s2_use_history[0] <= match[0];
    s2_use_history[1] <= match[1] && !match[0];
    s2_use_history[2] <= match[2] && match[1:0] == 2'b00;
    s2_use_history[3] <= match[3] && match[2:0] == 3'b000;
    s2_record <= u_read_data[s1_queue[1:0]];
  end

  assign s2_first_touch = s2_valid && s2_first;

  // S3 depth loop
  logic [17:0] s3_old_depth;
  logic [17:0] s3_new_depth;
  logic        s3_error;
  logic [63:0] s4_record;
  logic        s4_error;
  logic [63:0] s5_record;
  logic        s5_error;
  logic [63:0] s6_record;
  logic        s6_error;

  logic [17:0] old_depth;
  logic [19:0] sum;
  logic [17:0] new_depth;
  logic        saturated;
  logic        macro_parity_failed;
  logic        error;
  logic [63:0] older_record;

  always_comb begin
    old_depth = ({18{s2_use_macro}} & s2_record[17:0])
              | ({18{s2_use_history[0]}} & s3_new_depth)
              | ({18{s2_use_history[1]}} & s4_record[17:0])
              | ({18{s2_use_history[2]}} & s5_record[17:0])
              | ({18{s2_use_history[3]}} & s6_record[17:0]);
    sum = {2'b00, old_depth} + {{13{s2_delta[6]}}, s2_delta};
    saturated = sum[19] || sum[18];
    if (sum[19]) begin
      new_depth = 18'd0;
    end else if (sum[18]) begin
      new_depth = '1;
    end else begin
      new_depth = sum[17:0];
    end
  end

  // An event that forwards never checks the macro word, because that read
  // may have met the write of the event it forwards from.
  always_comb begin
    macro_parity_failed = (s2_record[62] != ^s2_record[30:0])
                       || (s2_record[63] != ^s2_record[61:31]);
    error = (s2_use_macro && macro_parity_failed)
         || (s2_use_history[0] && (s3_error || parity_inject))
         || (s2_use_history[1] && s4_error)
         || (s2_use_history[2] && s5_error)
         || (s2_use_history[3] && s6_error);
    older_record = ({64{s2_use_macro}} & s2_record)
                 | ({64{s2_use_history[1]}} & s4_record)
                 | ({64{s2_use_history[2]}} & s5_record)
                 | ({64{s2_use_history[3]}} & s6_record);
  end

  // S3
  logic        s3_first;
  logic [1:0]  s3_tag;
  logic [17:0] s3_rise;
  logic [17:0] s3_fall;
  logic        s3_saturated;
  logic        s3_parity_failed;
  logic        s3_use_previous;
  logic [63:0] s3_older_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_queue <= s2_queue;
    s3_first <= s2_first;
    s3_tag <= s2_tag;
    s3_rise <= s2_rise;
    s3_fall <= s2_fall;
    s3_old_depth <= old_depth;
    s3_new_depth <= new_depth;
    s3_saturated <= saturated;
    s3_error <= error;
    s3_parity_failed <= s2_use_macro && macro_parity_failed;
    s3_use_previous <= s2_use_history[0];
    s3_older_record <= older_record;
  end

  assign saturate_event = s3_valid && s3_saturated;
  assign parity_event = s3_valid && s3_parity_failed;

  // S4 record update, with its own forward of the event one cycle ahead
  // Peak, watermark and bursts start from one of three sources: the old depth
  // on a first touch, the record one cycle ahead, or the older record that S3
  // chose. The record fans out to all four bank registers, so every source's
  // compares and field parities are worked out in parallel and picked last.
  localparam int SOURCES = 3;

  logic [63:0]              previous;
  logic [SOURCES-1:0]       source;
  logic [SOURCES-1:0][17:0] source_peak;
  logic [SOURCES-1:0][17:0] source_watermark;
  logic [SOURCES-1:0][4:0]  source_bursts;
  logic [SOURCES-1:0][4:0]  source_counted;
  logic [SOURCES-1:0]       source_raise;
  logic [SOURCES-1:0]       source_lower;
  logic [SOURCES-1:0]       source_peak_low_parity;
  logic [SOURCES-1:0]       source_peak_high_parity;
  logic [SOURCES-1:0]       source_watermark_parity;
  logic [SOURCES-1:0]       source_bursts_parity;
  logic [SOURCES-1:0]       source_counted_parity;

  assign previous = s3_use_previous ? s4_record : s3_older_record;
  assign source[0] = s3_first;
  assign source[1] = !s3_first && s3_use_previous;
  assign source[2] = !s3_first && !s3_use_previous;

  assign source_peak[0] = s3_old_depth;
  assign source_watermark[0] = s3_old_depth;
  assign source_bursts[0] = 5'd0;
  assign source_peak[1] = s4_record[35:18];
  assign source_watermark[1] = s4_record[53:36];
  assign source_bursts[1] = s4_record[58:54];
  assign source_peak[2] = s3_older_record[35:18];
  assign source_watermark[2] = s3_older_record[53:36];
  assign source_bursts[2] = s3_older_record[58:54];

  // The peak goes through a plain vector before its part selects, which
  // Icarus rejects on an array element with a loop index.
  logic [17:0] parity_peak;

  always_comb begin
    parity_peak = '0;
    for (int index = 0; index < SOURCES; index++) begin
      source_counted[index] = source_bursts[index];
      if (source_bursts[index] != 5'd31) begin
        source_counted[index] = source_bursts[index] + 5'd1;
      end
      source_raise[index] = s3_new_depth > source_peak[index];
      source_lower[index] = s3_new_depth < source_watermark[index];
      parity_peak = source_peak[index];
      source_peak_low_parity[index] = ^parity_peak[12:0];
      source_peak_high_parity[index] = ^parity_peak[17:13];
      source_watermark_parity[index] = ^source_watermark[index];
      source_bursts_parity[index] = ^source_bursts[index];
      source_counted_parity[index] = ^source_counted[index];
    end
  end

  logic        crossing;
  logic        disarmed;
  logic        raise;
  logic        lower;
  logic [17:0] peak;
  logic [17:0] watermark;
  logic [4:0]  bursts;
  logic        peak_low_parity;
  logic        peak_high_parity;
  logic        watermark_parity;
  logic        bursts_parity;
  logic [61:0] body;
  logic        inject;

  always_comb begin
    crossing = !previous[59] && s3_old_depth < s3_rise && s3_new_depth >= s3_rise;
    disarmed = (previous[59] || crossing) && s3_new_depth > s3_fall;

    raise = 1'b0;
    lower = 1'b0;
    peak = 18'd0;
    watermark = 18'd0;
    bursts = 5'd0;
    peak_low_parity = 1'b0;
    peak_high_parity = 1'b0;
    watermark_parity = 1'b0;
    bursts_parity = 1'b0;
    for (int index = 0; index < SOURCES; index++) begin
      raise |= source[index] && source_raise[index];
      lower |= source[index] && source_lower[index];
      peak |= {18{source[index]}} & source_peak[index];
      watermark |= {18{source[index]}} & source_watermark[index];
      peak_low_parity |= source[index] && source_peak_low_parity[index];
      peak_high_parity |= source[index] && source_peak_high_parity[index];
      watermark_parity |= source[index] && source_watermark_parity[index];
      if (crossing) begin
        bursts |= {5{source[index]}} & source_counted[index];
        bursts_parity |= source[index] && source_counted_parity[index];
      end else begin
        bursts |= {5{source[index]}} & source_bursts[index];
        bursts_parity |= source[index] && source_bursts_parity[index];
      end
    end

    if (raise) begin
      peak = s3_new_depth;
      peak_low_parity = ^s3_new_depth[12:0];
      peak_high_parity = ^s3_new_depth[17:13];
    end
    if (lower) begin
      watermark = s3_new_depth;
      watermark_parity = ^s3_new_depth;
    end

    body = {s3_tag, disarmed, bursts, watermark, peak, s3_new_depth};
    inject = s3_valid && parity_inject;
  end

  // A record that failed its check keeps both parity bits wrong, so every
  // later reader and every snapshot sees the failure.
  logic parity_low;
  logic parity_high;

  assign parity_low = ^s3_new_depth ^ peak_low_parity ^ s3_error ^ inject;
  assign parity_high = peak_high_parity ^ watermark_parity ^ bursts_parity ^ disarmed ^ ^s3_tag ^ s3_error;

  assign write_valid = s3_valid;
  assign write_queue = s3_queue;
  assign write_record = {parity_high, parity_low, body};
  assign shadow_write = s3_valid && s3_first;
  assign shadow_record = previous;
  assign inject_taken = inject;

  // Result history
  logic s4_crossing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_crossing <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_crossing <= s3_valid && crossing;
      s5_valid <= s4_valid;
    end
  end

  // An injected record is forwarded as failed, as a later read of it would be.
  always_ff @(posedge clk) begin
    s4_queue <= s3_queue;
    s4_record <= write_record;
    s4_error <= s3_error || inject;
    s5_queue <= s4_queue;
    s5_record <= s4_record;
    s5_error <= s4_error;
    s6_record <= s5_record;
    s6_error <= s5_error;
  end

  // Burst event, one cycle after the record write
  logic burst_clk;

  qtm_clock_gate u_burst_gate (
    .clk        (clk),
    .enable     (s4_crossing),
    .test_enable(test_enable),
    .gated_clk  (burst_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bst_valid <= 1'b0;
    end else begin
      bst_valid <= s4_crossing;
    end
  end

  always_ff @(posedge burst_clk) begin
    bst_queue <= s4_queue;
    bst_depth <= s4_record[17:0];
    bst_tag <= s4_record[61:60];
  end

endmodule
