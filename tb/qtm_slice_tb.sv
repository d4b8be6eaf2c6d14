`timescale 1ns/1ps
// Self-checking testbench of qtm_slice
module qtm_slice_tb;
  import qtm_model_pkg::*;
  import qtm_ahb_pkg::*;
  import qtm_scoreboard_pkg::*;

  // ports
  logic        core_clk;
  logic        core_rst_n;
  logic        event_valid [PIPES];
  logic [8:0]  event_queue [PIPES];
  logic [6:0]  event_delta [PIPES];
  logic        tmr_epoch;
  logic [31:0] tmr_time;
  logic        hclk;
  logic        hresetn;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq_burst;
  logic        scan_en;
  logic        test_mode;
  logic [48:0] scan_in;
  logic [48:0] scan_out;

  qtm_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .evt0_valid   (event_valid[0]),
    .evt0_queue   (event_queue[0]),
    .evt0_delta   (event_delta[0]),
    .evt1_valid   (event_valid[1]),
    .evt1_queue   (event_queue[1]),
    .evt1_delta   (event_delta[1]),
    .evt2_valid   (event_valid[2]),
    .evt2_queue   (event_queue[2]),
    .evt2_delta   (event_delta[2]),
    .evt3_valid   (event_valid[3]),
    .evt3_queue   (event_queue[3]),
    .evt3_delta   (event_delta[3]),
    .tmr_epoch    (tmr_epoch),
    .tmr_time     (tmr_time),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .irq_burst    (irq_burst),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  qtm_model      model;
  qtm_ahb_agent  agent;
  qtm_scoreboard sb;

  localparam int MAX_FAILURES = 40;

  // run settings
  string   test_name;
  int      seed;
  real     core_period;
  real     hclk_phase;
  real     core_reset_ns;
  int      hreset_cycles;
  realtime last_core_rise;
  longint  edge_count;
  longint  release_edge;
  bit      core_held;

  function automatic void fail(string what);
    agent.fail(what);
  endfunction

  function automatic void check_value(string what, longint expected, longint seen);
    agent.check_value(what, expected, seen);
  endfunction

  // core clock edges and reset release
  always @(posedge core_clk) begin
    edge_count = edge_count + 1;
    agent.edge_count = edge_count;
    sb.edge_count = edge_count;
    last_core_rise = $realtime;
    if (!core_rst_n) begin
      core_held = 1;
    end else if (core_held) begin
      core_held = 0;
      release_edge = edge_count;
      // In test mode core_rst_n bypasses the reset synchroniser, so the core
      // leaves reset two edges earlier and the model is released at R - 2.
      model.release_reset(test_mode ? edge_count - 2 : edge_count);
    end
  end

  // stimulus state
  typedef enum int {
    TRAFFIC_OFF,
    TRAFFIC_RANDOM,
    TRAFFIC_WORKLOAD,
    TRAFFIC_HOT,
    TRAFFIC_SWEEP,
    TRAFFIC_BURSTS
  } traffic_t;

  traffic_t     traffic;
  bit           pipe_enable [PIPES];
  int           event_percent [PIPES];
  int unsigned  queue_low [PIPES];
  int unsigned  queue_high [PIPES];
  int           delta_low [PIPES];
  int           delta_high [PIPES];
  int unsigned  hot_queue [PIPES][8];
  int unsigned  hot_target [PIPES][8];
  longint       hot_change [PIPES][8];
  int           hot_count [PIPES];
  longint       sweep_start [PIPES];
  real          sweep_rate [PIPES];
  int unsigned  burst_cursor [PIPES];
  int           burst_quota [PIPES];
  int           burst_gap [PIPES];
  longint       burst_last [PIPES];
  int           burst_spacing;

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  function automatic int depth_of(int k, int unsigned queue);
    return int'(model.live[k][queue].depth);
  endfunction

  function automatic void random_event(int k, output bit valid, output int unsigned queue, output int delta);
    int depth;
    valid = ($urandom_range(0, 99) < event_percent[k]);
    queue = $urandom_range(queue_low[k], queue_high[k]);
    depth = depth_of(k, queue);
    delta = $urandom_range(0, delta_high[k] - delta_low[k]) + delta_low[k];
    delta = clamp(delta, -depth, DEPTH_MAX - depth);
  endfunction

  function automatic void workload_event(int k, longint n, output int unsigned queue, output int delta);
    int depth;
    if ($urandom_range(0, 99) < 55) begin
      int slot = $urandom_range(0, 7);
      if (n >= hot_change[k][slot]) begin
        hot_target[k][slot] = (hot_target[k][slot] > 1000) ? $urandom_range(0, 120) : $urandom_range(1300, 3000);
        hot_change[k][slot] = n + $urandom_range(500, 1500);
      end
      queue = hot_queue[k][slot];
      depth = depth_of(k, queue);
      // The random term is cast, or the unsigned result of $urandom_range would make the division unsigned.
      delta = clamp((int'(hot_target[k][slot]) - depth) / 2 + int'($urandom_range(0, 24)) - 12, -64, 63);
    end else begin
      queue = $urandom_range(0, PROBE_QUEUE - 1);
      depth = depth_of(k, queue);
      delta = (depth > 64) ? $urandom_range(0, 20) - 12 : $urandom_range(0, 16) - 8;
    end
    if (delta < -depth) begin
      delta = -depth;
    end
    if (n - model.last_burst_edge[k] < burst_spacing && model.would_burst(k, queue, delta)) begin
      delta = 0;
    end
  endfunction

  function automatic void hot_event(int k, output bit valid, output int unsigned queue, output int delta);
    int depth;
    valid = ($urandom_range(0, 99) < event_percent[k]);
    queue = hot_queue[k][$urandom_range(0, hot_count[k] - 1)];
    depth = depth_of(k, queue);
    if (depth > 500) begin
      delta = $urandom_range(0, 90) - 64;
    end else if (depth < 100) begin
      delta = $urandom_range(0, 89) - 26;
    end else begin
      delta = $urandom_range(0, 127) - 64;
    end
  endfunction

  // sequential first touches in queue order, matched to the exporter's pace
  function automatic void sweep_event(int k, longint n, output bit valid, output int unsigned queue, output int delta);
    longint offset = n - sweep_start[k];
    int position;
    valid = 0;
    queue = 0;
    delta = 0;
    if (offset < 0) begin
      return;
    end
    position = int'($floor(real'(offset) / sweep_rate[k]));
    if (position >= QUEUES - 1) begin
      return;
    end
    if (offset == longint'($ceil(real'(position) * sweep_rate[k]))) begin
      valid = 1;
      queue = position;
      delta = (depth_of(k, queue) > 40) ? -3 : 2;
    end
  endfunction

  // re-arm a queue, then raise it through the rise threshold of profile 0
  function automatic void burst_event(int k, longint n, output bit valid, output int unsigned queue, output int delta);
    int depth;
    valid = 0;
    queue = 0;
    delta = 0;
    if (burst_quota[k] <= 0 || n - burst_last[k] < burst_gap[k]) begin
      return;
    end
    queue = burst_cursor[k];
    depth = depth_of(k, queue);
    valid = 1;
    burst_last[k] = n;
    if (model.live[k][queue].disarmed || depth >= int'(model.rise[k][0])) begin
      delta = -depth;
    end else begin
      delta = int'(model.rise[k][0]) + 5 - depth;
      burst_quota[k]--;
      burst_cursor[k] = (burst_cursor[k] + 1) % 64;
    end
  endfunction

  // events and timer, driven half a cycle ahead of the edge that samples them
  always @(negedge core_clk) begin
    longint n;
    bit level;
    n = edge_count + 1;
    level = sb.pulse_at.exists(n);
    tmr_time = 32'(n);
    tmr_epoch = level;
    model.advance(n);
    model.sample_timer(n, level);
    if (sb.pulse_at.exists(n - 64)) begin
      sb.pulse_at.delete(n - 64);
    end

    for (int k = 0; k < PIPES; k++) begin
      bit valid;
      int unsigned queue;
      int delta;
      longint key;
      valid = 0;
      queue = 0;
      delta = 0;
      key = n * PIPES + k;
      if (sb.script.exists(key)) begin
        valid = 1;
        queue = sb.script[key].queue;
        delta = sb.script[key].delta;
        sb.script.delete(key);
      end else if (pipe_enable[k]) begin
        case (traffic)
          TRAFFIC_RANDOM: random_event(k, valid, queue, delta);
          TRAFFIC_WORKLOAD: begin
            valid = 1;
            workload_event(k, n, queue, delta);
          end
          TRAFFIC_HOT: hot_event(k, valid, queue, delta);
          TRAFFIC_SWEEP: sweep_event(k, n, valid, queue, delta);
          TRAFFIC_BURSTS: burst_event(k, n, valid, queue, delta);
          default: valid = 0;
        endcase
      end
      if (!valid) begin
        queue = $urandom_range(0, QUEUES - 1);
        delta = $urandom_range(0, 127);
      end
      delta = clamp(delta, -64, 63);
      event_valid[k] = valid;
      event_queue[k] = queue[8:0];
      event_delta[k] = delta[6:0];
      if (valid) begin
        model.apply_event(k, n, queue, delta);
        sb.note_event(k, queue);
        if (n >= sb.window_start && n < sb.window_end && !model.in_reset && n >= model.accept_from) begin
          sb.window_events++;
        end
      end
    end
  end

  // AHB-Lite master and bus
  longint       hclk_count;
  ahb_request_t address_request;
  bit           address_active;
  bit           data_active;
  ahb_request_t data_request;
  int           data_waits;
  bit           data_owner_us;
  bit           data_owner_other;
  bit           other_ready;
  int           other_waits_left;
  bit           error_first;
  int           hreset_request;
  int           hreset_remaining;

  assign ahb_hready = data_owner_us ? ahb_hreadyout : (data_owner_other ? other_ready : 1'b1);

  function automatic void ahb_present_next();
    if (agent.pending.size() > 0 && hreset_request == 0) begin
      address_request = agent.pending.pop_front();
      address_active = 1;
      agent.presented[address_request.id] = hclk_count;
      ahb_hsel <= address_request.select;
      ahb_haddr <= address_request.address;
      ahb_htrans <= address_request.trans;
      ahb_hwrite <= address_request.write;
      ahb_hsize <= address_request.size;
      ahb_hburst <= 3'($urandom_range(0, 7));
      ahb_hprot <= 4'($urandom_range(0, 15));
    end else begin
      address_active = 0;
      ahb_hsel <= 0;
      ahb_htrans <= HTRANS_IDLE;
      ahb_hwrite <= 0;
    end
  endfunction

  function automatic void ahb_abort_all();
    ahb_result_t result = '{aborted: 1, error: 0, rdata: 0, waits: 0};
    if (address_active) begin
      agent.done[address_request.id] = result;
    end
    if (data_active) begin
      agent.done[data_request.id] = result;
    end
    address_active = 0;
    data_active = 0;
    error_first = 0;
    data_owner_us <= 0;
    data_owner_other <= 0;
    other_ready <= 1;
    ahb_hsel <= 0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwrite <= 0;
  endfunction

  // ERROR is two cycles, the first with hreadyout low
  function automatic void ahb_check_response();
    if (!data_owner_us) begin
      error_first = 0;
      return;
    end
    if (ahb_hresp && !ahb_hreadyout) begin
      if (error_first) fail("AHB: ERROR first cycle repeated");
      error_first = 1;
    end else if (ahb_hresp && ahb_hreadyout) begin
      if (!error_first) fail("AHB: ERROR response without its first cycle");
      error_first = 0;
    end else if (error_first) begin
      fail("AHB: ERROR first cycle not followed by the second");
      error_first = 0;
    end
  endfunction

  always @(posedge hclk) begin
    hclk_count = hclk_count + 1;
    if (hresetn) begin
      ahb_check_response();
      if (ahb_hready) begin
        if (data_active) begin
          ahb_result_t result;
          result.aborted = 0;
          result.error = data_request.select ? ahb_hresp : 1'b0;
          result.rdata = ahb_hrdata;
          result.waits = data_waits;
          agent.done[data_request.id] = result;
        end
        data_active = address_active;
        data_request = address_request;
        data_waits = 0;
        data_owner_us <= address_active && address_request.select;
        data_owner_other <= address_active && !address_request.select;
        other_waits_left = address_request.other_waits;
        other_ready <= !(address_active && !address_request.select && address_request.other_waits > 0);
        if (address_active && address_request.write) begin
          ahb_hwdata <= address_request.wdata;
        end else begin
          ahb_hwdata <= $urandom();
        end
        ahb_present_next();
      end else begin
        data_waits++;
        if (data_waits > 400) begin
          fail("AHB: hreadyout held low for 400 hclk cycles");
          data_waits = 0;
        end
        if (data_owner_other) begin
          other_waits_left--;
          other_ready <= (other_waits_left <= 0);
        end
      end
    end else begin
      address_active = 0;
      data_active = 0;
      error_first = 0;
    end

    if (hreset_remaining > 0) begin
      hreset_remaining--;
      if (hreset_remaining == 0) begin
        hresetn <= 1;
        ahb_present_next();
      end
    end else if (hreset_request > 0) begin
      hreset_remaining = hreset_request;
      hreset_request = 0;
      hresetn <= 0;
      ahb_abort_all();
    end
  end

  task automatic ahb_issue(input ahb_request_t request, output int id);
    id = agent.issue(request);
  endtask

  task automatic ahb_wait(input int id, output ahb_result_t result);
    agent.wait_done(id, result);
  endtask

  task automatic ahb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata, input bit [2:0] size,
                            output ahb_result_t result);
    agent.access(write, address, wdata, size, result);
  endtask

  task automatic read_reg(input bit [15:0] address, output bit [31:0] data);
    agent.read(address, data);
  endtask

  task automatic write_reg(input bit [15:0] address, input bit [31:0] data);
    agent.write(address, data);
  endtask

  task automatic expect_reg(input bit [15:0] address, input bit [31:0] expected, input string what);
    agent.expect_value(address, expected, what);
  endtask

  task automatic expect_error(input bit write, input bit [15:0] address, input bit [2:0] size, input string what);
    agent.expect_error(write, address, size, what);
  endtask

  // scoreboard
  task automatic check_epoch(input int epoch);
    sb.check_epoch(epoch);
  endtask

  task automatic check_epoch_registers();
    sb.check_epoch_registers();
  endtask

  task automatic check_hist_lane(input int k, input int half, input int first_bin = 0, input int last_bin = BINS - 1);
    sb.check_hist_lane(k, half, first_bin, last_bin);
  endtask

  task automatic check_pipe_counters();
    sb.check_pipe_counters();
  endtask

  task automatic check_record(input int k, input int unsigned queue);
    sb.check_record(k, queue);
  endtask

  task automatic drain_log(input bit allow_drops, input int limit = 512);
    sb.drain_log(allow_drops, limit);
  endtask

  task automatic check_log_drops();
    sb.check_log_drops();
  endtask

  task automatic read_log_entry(input int n, output bit [63:0] entry);
    sb.read_log_entry(n, entry);
  endtask

  task automatic read_pipe(input int k, input int index, output bit [31:0] data);
    sb.read_pipe(k, index, data);
  endtask

  task automatic write_pipe(input int k, input int index, input bit [31:0] data);
    sb.write_pipe(k, index, data);
  endtask

  task automatic set_profile(input int k, input int profile, input int rise_value, input int fall_value);
    sb.set_profile(k, profile, rise_value, fall_value);
  endtask

  task automatic set_timer_mode(input bit timer, input bit irq_enable = 1);
    sb.set_timer_mode(timer, irq_enable);
  endtask

  task automatic set_epoch_len(input bit [31:0] value);
    sb.set_epoch_len(value);
  endtask

  task automatic set_hist_shift(input int shift);
    sb.set_hist_shift(shift);
  endtask

  function automatic void schedule(longint n, int k, int unsigned queue, int delta);
    sb.schedule(n, k, queue, delta);
  endfunction

  function automatic void schedule_pulse(longint first, int width);
    sb.schedule_pulse(first, width);
  endfunction

  function automatic void schedule_probe(longint f);
    sb.schedule_probe(f);
  endfunction

  function automatic bit [15:0] pipe_address(int k, int index);
    return sb.pipe_address(k, index);
  endfunction

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_edge(input longint n);
    while (edge_count < n) @(negedge core_clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(negedge hclk);
  endtask

  // core reset, kept off the core clock's rising edges
  task automatic settle_off_core_edge();
    realtime since = $realtime - last_core_rise;
    if (since < 0.06 || since > core_period - 0.06) begin
      #(0.12);
    end
  endtask

  function automatic void bench_core_reset();
    model.reset();
    sb.reset_state();
  endfunction

  task automatic assert_core_reset();
    settle_off_core_edge();
    core_rst_n = 0;
    bench_core_reset();
  endtask

  task automatic release_core_reset();
    settle_off_core_edge();
    core_rst_n = 1;
    release_edge = -1;
    while (release_edge < 0) @(posedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic start_slice();
    core_rst_n = 0;
    bench_core_reset();
    wait_hclk(hreset_cycles + 4);
    wait_cycles(4);
    release_core_reset();
    wait_edge(release_edge + WALK_EDGES);
  endtask

  function automatic void traffic_off();
    traffic = TRAFFIC_OFF;
    for (int k = 0; k < PIPES; k++) pipe_enable[k] = 0;
  endfunction

  function automatic void random_traffic(int percent, int unsigned low, int unsigned high, int delta_min, int delta_max);
    traffic = TRAFFIC_RANDOM;
    for (int k = 0; k < PIPES; k++) begin
      pipe_enable[k] = 1;
      event_percent[k] = percent;
      queue_low[k] = low;
      queue_high[k] = high;
      delta_low[k] = delta_min;
      delta_high[k] = delta_max;
    end
  endfunction

  // quiet traffic, so that counters and records can be compared exactly
  task automatic quiesce();
    traffic_off();
    wait_cycles(12);
  endtask

  // sustained workload in timer mode
  task automatic test_workload();
    longint flips [5];
    start_slice();
    for (int k = 0; k < PIPES; k++) begin
      for (int p = 0; p < 7; p++) begin
        set_profile(k, p, $urandom_range(600, 1200), $urandom_range(150, 400));
      end
      for (int slot = 0; slot < 8; slot++) begin
        hot_queue[k][slot] = 56 * slot + $urandom_range(0, 55);
        hot_target[k][slot] = 0;
        hot_change[k][slot] = 0;
      end
    end
    set_hist_shift(5);
    write_reg(ADDR_LOG_LEVEL, 128);
    set_timer_mode(1);

    for (int m = 0; m < 5; m++) begin
      flips[m] = release_edge + 1 + 4096 * (m + 1);
      schedule_pulse(flips[m] - 1, 1 + m % 3);
      schedule_probe(flips[m]);
      sb.probe_epoch[m] = 1;
    end
    sb.window_start = edge_count + 2;
    sb.window_end = flips[4];
    traffic = TRAFFIC_WORKLOAD;
    for (int k = 0; k < PIPES; k++) pipe_enable[k] = 1;

    // The log is drained while the sweep runs, so that every check of an
    // epoch ends before the next flip.
    for (int m = 0; m < 5; m++) begin
      wait_edge(flips[m] + 2);
      drain_log(0);
      check_epoch(m);
      if (edge_count > flips[m] + 3900) fail($sformatf("bench: the checks of epoch %0d ran into the next flip", m));
      check_epoch_registers();
      check_hist_lane(m % 4, m % 2);
      check_pipe_counters();
    end

    quiesce();
    wait_cycles(40);
    drain_log(0);
    check_log_drops();
    sb.print_figures(1);
  endtask

  // flips and epoch lengths
  task automatic test_flip();
    longint f [8];
    bit [31:0] status;
    start_slice();
    random_traffic(60, 0, PROBE_QUEUE - 1, -20, 24);

    f[0] = release_edge + 1 + EPOCH_LEN_RESET;
    check_value("first counter flip of the model", f[0], model.next_flip());
    schedule_probe(f[0]);
    sb.probe_epoch[0] = 1;
    schedule_pulse(release_edge + 2600, 2);
    wait_edge(f[0] + 120);
    read_pipe(0, STATUS, status);
    if (!status[3]) fail("STATUS sweep busy is clear 120 cycles after a flip");
    check_epoch(0);
    check_epoch_registers();
    check_pipe_counters();

    // below the minimum, stored as 2048: bits 23:11 clear with bit 24 set,
    // which the write ignores, and then a small length
    set_epoch_len(32'h0100_0000);
    set_epoch_len(100);
    f[1] = f[0] + 2048;
    check_value("flip after EPOCH_LEN 100", f[1], model.next_flip());
    schedule_probe(f[1]);
    sb.probe_epoch[1] = 1;
    check_epoch(1);
    check_epoch_registers();

    // bits above 23 are dropped
    set_epoch_len(32'h0100_0C00);
    f[2] = f[1] + 3072;
    schedule_probe(f[2]);
    sb.probe_epoch[2] = 1;
    check_epoch(2);
    check_epoch_registers();

    // timer mode
    set_timer_mode(1);
    f[3] = f[2] + 3301;
    schedule_pulse(f[3] - 1, 1);
    schedule_probe(f[3]);
    sb.probe_epoch[3] = 1;
    wait_edge(f[2] + 3200);
    expect_reg(ADDR_EPOCH_NUM, 3, "EPOCH_NUM in timer mode past the counter's length");
    check_epoch(3);
    check_epoch_registers();

    // 2047 cycles is early, 2048 is not
    schedule_pulse(f[3] + 2046, 1);
    f[4] = f[3] + 2101;
    schedule_pulse(f[4] - 1, 3);
    schedule_probe(f[4]);
    sb.probe_epoch[4] = 1;
    schedule_pulse(f[4] + 10, 1);
    f[5] = f[4] + 2048;
    schedule_pulse(f[5] - 1, 1);
    schedule_probe(f[5]);
    sb.probe_epoch[5] = 1;
    wait_edge(f[3] + 2070);
    expect_reg(ADDR_EARLY_COUNT, 1, "EARLY_COUNT after a pulse 2047 cycles after the flip");
    expect_reg(ADDR_EPOCH_NUM, 4, "EPOCH_NUM after an early pulse");
    check_epoch(4);
    check_epoch_registers();
    check_epoch(5);
    check_epoch_registers();

    // back to counter mode, counted from the last flip
    set_timer_mode(0);
    f[6] = f[5] + 3072;
    check_value("flip after returning to counter mode", f[6], model.next_flip());
    schedule_probe(f[6]);
    sb.probe_epoch[6] = 1;
    check_epoch(6);
    check_epoch_registers();

    // an epoch past 8192 cycles
    set_epoch_len(9500);
    f[7] = f[6] + 9500;
    check_value("flip after EPOCH_LEN 9500", f[7], model.next_flip());
    schedule_probe(f[7]);
    sb.probe_epoch[7] = 1;
    check_epoch(7);
    check_epoch_registers();
    quiesce();
    check_pipe_counters();
    sb.print_figures(0);
  endtask

  // back-to-back events on one queue at every distance, across flips
  task automatic test_rehit();
    longint f [8];
    start_slice();
    set_epoch_len(2048);
    for (int k = 0; k < PIPES; k++) begin
      set_profile(k, 0, 300, 250);
      set_profile(k, 1, 400, 100);
    end
    hot_count[0] = 1;
    hot_queue[0][0] = 5;
    hot_count[1] = 3;
    hot_queue[1][0] = 8;
    hot_queue[1][1] = 12;
    hot_queue[1][2] = 16;
    hot_count[2] = 4;
    for (int i = 0; i < 4; i++) hot_queue[2][i] = 20 + i;
    hot_count[3] = 6;
    hot_queue[3][0] = 64;
    hot_queue[3][1] = 65;
    hot_queue[3][2] = 68;
    hot_queue[3][3] = 72;
    hot_queue[3][4] = 96;
    hot_queue[3][5] = 97;
    event_percent[0] = 70;
    event_percent[1] = 85;
    event_percent[2] = 100;
    event_percent[3] = 80;

    // queue 40 of pipe 1 straddles every flip at one distance
    for (int e = 0; e < 8; e++) begin
      int distance = 1 + e % 6;
      f[e] = release_edge + 1 + 2048 * (e + 1);
      for (int j = -4; j <= 4; j++) begin
        schedule(f[e] + 1 + j * distance, 1, 40, (j % 2 == 0) ? 9 : -4);
      end
    end
    check_value("first flip of the model", f[0], model.next_flip());
    traffic = TRAFFIC_HOT;
    for (int k = 0; k < PIPES; k++) pipe_enable[k] = 1;

    for (int e = 0; e < 8; e++) begin
      check_epoch(e);
      check_hist_lane(e % 4, e % 2, 16 * (e % 4), 16 * (e % 4) + 15);
      drain_log(1, 32);
    end

    quiesce();
    for (int k = 0; k < PIPES; k++) begin
      for (int i = 0; i < hot_count[k]; i++) check_record(k, hot_queue[k][i]);
    end
    check_record(1, 40);
    check_pipe_counters();
    drain_log(1);
    drain_log(1);
    check_log_drops();
    sb.print_figures(0);
  endtask

  // first touches that meet each bank's exporter pointer
  task automatic test_sweep();
    real rates [4] = '{1.0, 1.25, 1.1, 1.5};
    start_slice();
    set_epoch_len(2048);
    random_traffic(90, 0, QUEUES - 1, -6, 8);
    for (int e = 0; e < 8; e++) begin
      longint f = release_edge + 1 + 2048 * (e + 1);
      int half = e % 2;
      check_value("flip of the model", f, model.next_flip());
      for (int k = 0; k < PIPES; k++) begin
        sweep_start[k] = f + 1 + (e + 2 * k) % 8;
        sweep_rate[k] = rates[(e + k) % 4];
      end
      wait_edge(f - 4);
      traffic = TRAFFIC_SWEEP;

      // reads of the half being filled stall the lanes
      wait_edge(f + 20);
      for (int i = 0; i < 24; i++) begin
        bit [31:0] low;
        int k = i % 4;
        int b = $urandom_range(0, BINS - 1);
        read_reg(ADDR_HIST + 16'('h400 * k + 'h200 * half + 8 * b), low);
        if (low[15:0] > model.histogram[k][half][b].count || low[31:16] > model.histogram[k][half][b].burst_sum) begin
          fail($sformatf("partial bin %0d lane %0d during the sweep: %08h above the final count %0d", b, k, low,
                         model.histogram[k][half][b].count));
        end
      end
      check_epoch(e);
      traffic = TRAFFIC_RANDOM;
    end
    sb.print_figures(0);
  endtask

  // histogram readout, shifts, and a read that straddles a flip
  task automatic test_hist();
    longint f [4];
    bin_t saved [BINS];
    bit [31:0] stamp;
    bit [31:0] straddle_low [BINS];
    bit [31:0] straddle_high [BINS];
    int count;
    longint readout_start;
    start_slice();
    random_traffic(100, 0, QUEUES - 1, -40, 63);
    for (int e = 0; e < 4; e++) f[e] = release_edge + 1 + 4096 * (e + 1);

    wait_edge(f[0] + SWEEP_LIMIT + 2);
    set_hist_shift(32'h13);
    expect_reg(ADDR_HIST_SHIFT, 3, "HIST_SHIFT");
    check_epoch(0);
    readout_start = edge_count;
    for (int k = 0; k < PIPES; k++) check_hist_lane(k, 0);
    $display("readout of all four lanes: %0d core cycles", edge_count - readout_start);

    wait_edge(f[1] + SWEEP_LIMIT + 2);
    set_hist_shift(6);
    check_epoch(1);
    check_hist_lane(1, 1);

    wait_edge(f[2] + SWEEP_LIMIT + 2);
    set_hist_shift(1);
    check_epoch(2);
    check_hist_lane(2, 0, 0, 31);

    // half 1 holds epoch 1 until the flip at f[3] clears it
    wait_edge(f[3] - 200);
    saved = model.histogram[0][1];
    read_reg(ADDR_HIST_STAMP + 4, stamp);
    check_value("stamp of lane 0 half 1 previous the flip", {1'b1, 31'd1}, stamp);
    count = 0;
    while (edge_count < f[3] + 150 && count < BINS) begin
      bit [15:0] address = ADDR_HIST + 16'('h200 + 8 * count);
      read_reg(address, straddle_low[count]);
      read_reg(address + 4, straddle_high[count]);
      count++;
    end
    for (int b = 0; b < count; b++) begin
      bin_t now = model.histogram[0][1][b];
      bit old_epoch = {straddle_low[b], straddle_high[b]} == {saved[b].burst_sum, saved[b].count, saved[b].watermark_sum};
      bit partial = straddle_low[b][15:0] <= now.count && straddle_low[b][31:16] <= now.burst_sum
                    && straddle_high[b] <= now.watermark_sum;
      if (!old_epoch && !partial) begin
        fail($sformatf("bin %0d of lane 0 half 1 read across the flip: %08h %08h is neither epoch 1 nor part of epoch 3",
                       b, straddle_low[b], straddle_high[b]));
      end
    end
    read_reg(ADDR_HIST_STAMP + 4, stamp);
    if (stamp[31]) fail($sformatf("stamp of lane 0 half 1 150 cycles after the flip that clears it: %08h, expected not valid", stamp));
    check_epoch(3);
    check_hist_lane(0, 1);
    sb.print_figures(0);
  endtask

  // AHB-Lite protocol and register map
  task automatic test_ahb();
    ahb_result_t result;
    ahb_result_t results [$];
    ahb_request_t requests [$];
    int ids [$];
    bit [31:0] data;
    bit [31:0] previous;
    bit [15:0] read_only [$];
    bit [15:0] bad_address [$];
    bit [63:0] entry0;
    bit [63:0] entry1;
    int b;
    start_slice();

    // reset values
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_CTRL, 2, "CTRL reset");
    expect_reg(ADDR_EPOCH_LEN, 4096, "EPOCH_LEN reset");
    expect_reg(ADDR_EPOCH_NUM, 0, "EPOCH_NUM reset");
    expect_reg(ADDR_EPOCH_TIME, 0, "EPOCH_TIME reset");
    expect_reg(ADDR_EARLY_COUNT, 0, "EARLY_COUNT reset");
    expect_reg(ADDR_HIST_SHIFT, 0, "HIST_SHIFT reset");
    expect_reg(ADDR_LOG_LEVEL, 0, "LOG_LEVEL reset");
    expect_reg(ADDR_LOG_HEAD, 0, "LOG_HEAD reset");
    expect_reg(ADDR_LOG_WRITE, 0, "LOG_WRITE reset");
    expect_reg(ADDR_LOG_UNREAD, 0, "LOG_UNREAD reset");
    expect_reg(ADDR_IRQ, 0, "IRQ reset");
    for (int k = 0; k < PIPES; k++) begin
      expect_reg(ADDR_LOG_DROP + 16'(4 * k), 0, "LOG_DROP reset");
      expect_reg(ADDR_SWEEP_CYCLES + 16'(4 * k), 0, "SWEEP_CYCLES reset");
      for (int h = 0; h < 2; h++) begin
        expect_reg(ADDR_HIST_STAMP + 16'(8 * k + 4 * h), 0, "HIST_STAMP reset");
        expect_reg(ADDR_HIST_CHECKSUM + 16'(8 * k + 4 * h), 0, "HIST_CHECKSUM reset");
      end
      expect_reg(pipe_address(k, STATUS), 1, "STATUS after the walk");
      for (int index = 1; index <= 15; index++) begin
        expect_reg(pipe_address(k, index), 0, $sformatf("pipe %0d index %0d reset", k, index));
      end
      for (int p = 0; p < PROFILES; p++) begin
        expect_reg(pipe_address(k, RISE + p), RISE_RESET, "RISE reset");
        expect_reg(pipe_address(k, FALL + p), 0, "FALL reset");
      end
    end

    // writable bits
    write_reg(ADDR_HIST_SHIFT, 32'hFFFF_FFF7);
    model.hist_shift = 7;
    expect_reg(ADDR_HIST_SHIFT, 7, "HIST_SHIFT bits 3:0");
    write_reg(ADDR_LOG_LEVEL, 32'hFFFF_FFFF);
    expect_reg(ADDR_LOG_LEVEL, 32'h1FF, "LOG_LEVEL bits 8:0");
    write_reg(ADDR_LOG_LEVEL, 0);
    write_reg(ADDR_LOG_HEAD, 32'hFFFF_FE00);
    expect_reg(ADDR_LOG_HEAD, 0, "LOG_HEAD bits 8:0");
    write_reg(ADDR_CTRL, 32'hFFFF_FFFC);
    expect_reg(ADDR_CTRL, 0, "CTRL bits 1:0");
    write_reg(ADDR_CTRL, 2);
    write_reg(ADDR_EPOCH_LEN, 32'hFFFF_FFFF);
    expect_reg(ADDR_EPOCH_LEN, 32'hFF_FFFF, "EPOCH_LEN bits 23:0");
    set_epoch_len(8192);
    write_pipe(2, RISE + 5, 32'hFFFF_FFFF);
    expect_reg(pipe_address(2, RISE + 5), 32'h3FFFF, "RISE bits 17:0");
    write_pipe(2, FALL + 5, 32'hFFFF_FFFF);
    expect_reg(pipe_address(2, FALL + 5), 32'h3FFFF, "FALL bits 17:0");
    set_profile(2, 5, RISE_RESET, 0);
    write_pipe(1, DEBUG_QUEUE, 32'hFFFF_FE05);
    expect_reg(pipe_address(1, DEBUG_QUEUE), 5, "DEBUG_QUEUE bits 8:0");
    write_reg(ADDR_IRQ, 32'hFFFF_FFFF);
    expect_reg(ADDR_IRQ, 0, "IRQ with nothing pending");

    // refused transfers
    write_reg(ADDR_LOG_LEVEL, 32'h35);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(0, ADDR_LOG_LEVEL, size, "size");
      expect_error(1, ADDR_LOG_LEVEL, size, "size");
      expect_error(0, pipe_address(3, RISE), size, "size");
      expect_error(0, ADDR_HIST + 8, size, "size");
    end
    bad_address = '{16'h001D, 16'h001E, 16'h001F, 16'h1002, 16'h1043, 16'h2001, 16'h8006,
                    16'h0090, 16'h00FC, 16'h0100, 16'h0FFC, 16'h1080, 16'h10C0, 16'h10FC, 16'h1180,
                    16'h1280, 16'h13FC, 16'h1400, 16'h1FFC, 16'h2800, 16'h7FFC, 16'h9000, 16'hFFFC};
    foreach (bad_address[i]) begin
      expect_error(0, bad_address[i], 3'd2, "address");
      expect_error(1, bad_address[i], 3'd2, "address");
    end
    expect_reg(ADDR_LOG_LEVEL, 32'h35, "LOG_LEVEL after refused writes");
    expect_reg(pipe_address(0, 0), {2'(model.epoch_num), 1'b1}, "pipe 0 STATUS after refused writes");
    expect_reg(ADDR_CTRL, 2, "CTRL after refused writes");

    // read-only registers ignore writes
    read_only = '{ADDR_ID, ADDR_EPOCH_NUM, ADDR_EPOCH_TIME, ADDR_EARLY_COUNT, ADDR_LOG_WRITE, ADDR_LOG_UNREAD,
                  ADDR_LOG_DROP + 16'd4, ADDR_HIST_STAMP + 16'd12, ADDR_HIST_CHECKSUM + 16'd20, ADDR_SWEEP_CYCLES + 16'd8,
                  pipe_address(1, STATUS), pipe_address(1, DROP_COUNT), pipe_address(1, SAT_COUNT),
                  pipe_address(1, PARITY_COUNT), pipe_address(1, FLIP_COUNT), pipe_address(1, DEBUG_LOW),
                  pipe_address(1, DEBUG_HIGH), pipe_address(2, 9), pipe_address(2, 12), pipe_address(2, 15),
                  ADDR_LOG + 16'd16, ADDR_LOG + 16'd20, ADDR_HIST + 16'h0408, ADDR_HIST + 16'h0C0C};
    foreach (read_only[i]) begin
      read_reg(read_only[i], previous);
      write_reg(read_only[i], ~previous);
      expect_reg(read_only[i], previous, "read-only register after a write");
    end

    // IDLE and BUSY
    begin
      int id;
      ahb_issue(make_request(1, ADDR_LOG_LEVEL, 32'h11, 3'd2, HTRANS_IDLE), id);
      ahb_wait(id, result);
      if (result.error || result.waits != 0) fail($sformatf("IDLE: error %0d waits %0d", result.error, result.waits));
      ahb_issue(make_request(1, ADDR_LOG_LEVEL, 32'h12, 3'd2, HTRANS_BUSY), id);
      ahb_wait(id, result);
      if (result.error || result.waits != 0) fail($sformatf("BUSY: error %0d waits %0d", result.error, result.waits));
    end
    expect_reg(ADDR_LOG_LEVEL, 32'h35, "LOG_LEVEL after IDLE and BUSY writes");

    // back-to-back, with SEQ beats and transfers to another slave holding hready low
    requests = '{make_request(1, ADDR_LOG_LEVEL, 32'h11),
                 make_request(0, ADDR_LOG_LEVEL, 0, 3'd2, HTRANS_SEQ),
                 make_request(1, ADDR_HIST_SHIFT, 32'h2, 3'd2, HTRANS_SEQ),
                 make_request(0, ADDR_HIST_SHIFT, 0, 3'd2, HTRANS_SEQ),
                 make_request(1, ADDR_LOG_LEVEL, 32'h77, 3'd2, HTRANS_NONSEQ, 0, 3),
                 make_request(0, ADDR_ID, 0),
                 make_request(1, pipe_address(1, RISE + 3), 1234, 3'd2, HTRANS_SEQ),
                 make_request(1, ADDR_HIST_SHIFT, 32'h9, 3'd2, HTRANS_NONSEQ, 0, 2),
                 make_request(0, pipe_address(1, RISE + 3), 0),
                 make_request(0, ADDR_LOG_LEVEL, 0, 3'd2, HTRANS_NONSEQ, 0, 1),
                 make_request(0, ADDR_LOG_LEVEL, 0),
                 make_request(0, ADDR_HIST_SHIFT, 0, 3'd2, HTRANS_SEQ)};
    foreach (requests[i]) begin
      int id;
      ahb_issue(requests[i], id);
      ids.push_back(id);
    end
    foreach (ids[i]) begin
      ahb_wait(ids[i], result);
      results.push_back(result);
      if (result.error || result.aborted) fail($sformatf("back-to-back transfer %0d: error %0d aborted %0d", i, result.error, result.aborted));
    end
    check_value("back-to-back read of LOG_LEVEL", 32'h11, results[1].rdata);
    check_value("back-to-back read of HIST_SHIFT", 32'h2, results[3].rdata);
    check_value("back-to-back read of ID", ID_VALUE, results[5].rdata);
    check_value("back-to-back read of RISE", 1234, results[8].rdata);
    check_value("LOG_LEVEL after another slave's write", 32'h11, results[10].rdata);
    check_value("HIST_SHIFT after another slave's write", 32'h2, results[11].rdata);
    model.hist_shift = 2;
    model.rise[1][3] = 1234;

    // export copy through DEBUG_QUEUE
    for (int i = 0; i < 6; i++) begin
      schedule(edge_count + 4 + i, 2, 10 + i, 7 * i + 3);
      schedule(edge_count + 12 + 2 * i, 2, 10 + i, -i);
    end
    wait_cycles(40);
    for (int i = 0; i < 6; i++) check_record(2, 10 + i);
    check_record(2, 100);
    check_pipe_counters();

    // Debug reads that meet a write of the same word, in every bank. They are
    // repeated because a first collision in a macro model may return the old word.
    for (int bank = 0; bank < 4; bank++) begin
      longint n0 = edge_count + 4;
      for (int k = 0; k < PIPES; k++) begin
        int unsigned queue = 4 * (60 + k) + bank;
        sb.watch(k, queue);
        for (int c = 0; c < 800; c++) schedule(n0 + c, k, queue, (c % 2) ? -63 : 63);
      end
      wait_edge(n0 + 8);
      for (int attempt = 0; attempt < 3; attempt++) begin
        for (int k = 0; k < PIPES; k++) write_pipe(k, DEBUG_QUEUE, 4 * (60 + k) + bank);
        for (int k = 0; k < PIPES; k++) sb.check_watched_record(k);
      end
      if (edge_count > n0 + 790) fail("bench: debug reads outlasted the writes they must meet");
      for (int k = 0; k < PIPES; k++) sb.watching[k] = 0;
      wait_edge(n0 + 810);
    end
    check_pipe_counters();

    // two log entries, then word-1 reads from the holding register
    set_profile(0, 0, 10, 5);
    schedule(edge_count + 4, 0, 3, 12);
    schedule(edge_count + 5, 0, 4, 15);
    wait_cycles(40);
    read_log_entry(0, entry0);
    read_log_entry(1, entry1);
    read_reg(ADDR_LOG, data);
    begin
      int id;
      ahb_issue(make_request(0, ADDR_LOG + 16'd12, 0), id);
      ahb_wait(id, result);
    end
    check_value("word 1 of entry 1 after word 0 of entry 0", entry0[63:32], result.rdata);
    if (result.waits != 1) fail($sformatf("word-1 read took %0d wait states, expected 1", result.waits));
    sb.match_log_entry(0, entry0, 0);
    sb.match_log_entry(1, entry1, 0);
    sb.log_head = 2;
    write_reg(ADDR_LOG_HEAD, 2);
    expect_reg(ADDR_LOG_UNREAD, 0, "LOG_UNREAD after consuming two entries");

    // after the flip, histogram and log words share the holding register
    check_epoch(0);
    b = 0;
    for (int i = 0; i < BINS; i++) begin
      if (model.histogram[3][0][i].watermark_sum != 0) b = i;
    end
    read_reg(ADDR_HIST + 16'('h400 * 3 + 8 * b), data);
    read_reg(ADDR_LOG + 16'd4, data);
    check_value("word 1 of a log entry after word 0 of a bin", model.histogram[3][0][b].watermark_sum, data);
    read_reg(ADDR_LOG + 16'd8, data);
    read_reg(ADDR_HIST + 16'('h400 * 2 + 4), data);
    check_value("word 1 of a bin after word 0 of a log entry", entry1[63:32], data);
    check_epoch_registers();
    check_pipe_counters();
    sb.print_figures(0);
  endtask

  // reset in cycle 'step' of a write
  task automatic reset_during_write(input int step, input bit use_core, input bit use_ahb);
    bit [15:0] target = (step % 2) ? pipe_address(step % 4, FALL + 7) : ADDR_LOG_LEVEL;
    bit [31:0] value = 32'h40 + step;
    bit [31:0] previous;
    bit [31:0] data;
    bit [31:0] again;
    bit [31:0] saved [$];
    bit [15:0] others [$];
    ahb_result_t result;
    ahb_result_t first;
    int id;
    int first_id;
    realtime assert_time;
    realtime release_time;
    realtime offset = 0.1 + 0.08 * step;

    others = '{ADDR_CTRL, ADDR_EPOCH_LEN, ADDR_HIST_SHIFT, ADDR_LOG_LEVEL};
    for (int k = 0; k < PIPES; k++) begin
      others.push_back(pipe_address(k, RISE + 7));
      others.push_back(pipe_address(k, FALL + 7));
    end
    foreach (others[i]) begin
      read_reg(others[i], data);
      saved.push_back(data);
    end
    read_reg(target, previous);
    if (use_core && step % 2 == 0) set_timer_mode(1);

    ahb_issue(make_request(1, target, value), id);
    while (!agent.presented.exists(id)) @(negedge hclk);
    while (hclk_count < agent.presented[id] + step) @(negedge hclk);
    if (use_ahb) begin
      hreset_request = hreset_cycles;
      @(posedge hclk);
    end
    if (use_core) begin
      #(offset);
      assert_core_reset();
      assert_time = $realtime;
      schedule_pulse(edge_count + 2 + step, 2);
    end
    if (use_core && !use_ahb) begin
      while (!agent.done.exists(id) && $realtime < assert_time + core_reset_ns - 3.0) @(negedge hclk);
      if (!agent.done.exists(id)) fail($sformatf("reset step %0d: write not answered while the core is in reset", step));
    end
    ahb_wait(id, result);
    $display("reset step %0d: write to %04h %s", step, target,
             result.aborted ? "cut short" : (result.error ? "ERROR" : "OKAY"));

    if (use_core && !use_ahb) begin
      release_time = assert_time + core_reset_ns;
      if ($realtime + 8.0 < release_time) begin
        ahb_access(0, ADDR_LOG_LEVEL, 0, 3'd2, first);
        if (!first.error) fail($sformatf("reset step %0d: transfer while the core is in reset was not ERROR", step));
      end
      @(negedge hclk);
      while ($realtime + 3.0 < release_time) @(negedge hclk);
      ahb_issue(make_request(0, ADDR_ID, 0), first_id);
      @(posedge hclk);
      #(release_time - $realtime);
      release_core_reset();
    end else if (use_ahb) begin
      while (hresetn) @(negedge hclk);
      if (!use_core && step % 2) begin
        ahb_issue(make_request(1, ADDR_HIST_SHIFT, 32'h3 + step), first_id);
      end else begin
        ahb_issue(make_request(0, target, 0), first_id);
      end
      if (use_core) begin
        release_time = assert_time + core_reset_ns;
        while (!hresetn) @(negedge hclk);
        if ($realtime < release_time) #(release_time - $realtime);
        release_core_reset();
      end
    end
    ahb_wait(first_id, first);

    if (use_core) begin
      bit okay = 0;
      int unsigned walk_pipe = step % 4;
      if (!first.error) fail($sformatf("reset step %0d: access in the first hclk cycle after core_rst_n rose was not ERROR", step));
      if (irq_burst !== 1'b0) fail($sformatf("reset step %0d: irq_burst %b after the core reset", step, irq_burst));
      for (int i = 0; i < 8; i++) begin
        schedule(release_edge + WALK_EDGES - 4 + i, walk_pipe, 100 + i, 5 + i);
      end
      for (int tries = 0; tries < 12 && !okay; tries++) begin
        ahb_access(0, ADDR_ID, 0, 3'd2, result);
        okay = !result.error && !result.aborted;
      end
      if (!okay) fail($sformatf("reset step %0d: the slave still answers ERROR 12 transfers after the core reset", step));
      expect_reg(ADDR_CTRL, 2, "CTRL after core reset");
      expect_reg(ADDR_EPOCH_LEN, 4096, "EPOCH_LEN after core reset");
      expect_reg(ADDR_EPOCH_NUM, 0, "EPOCH_NUM after core reset");
      expect_reg(ADDR_HIST_SHIFT, 0, "HIST_SHIFT after core reset");
      expect_reg(ADDR_LOG_LEVEL, 0, "LOG_LEVEL after core reset");
      expect_reg(ADDR_LOG_WRITE, 0, "LOG_WRITE after core reset");
      expect_reg(ADDR_HIST_STAMP, 0, "HIST_STAMP after core reset");
      expect_reg(target, 0, "written register after core reset");
      expect_reg(pipe_address(walk_pipe, RISE + 7), RISE_RESET, "RISE after core reset");
      expect_reg(pipe_address(walk_pipe, FLIP_COUNT), 0, "FLIP_COUNT after core reset");
      wait_edge(release_edge + WALK_EDGES + 12);
      for (int i = 0; i < 8; i++) check_record(walk_pipe, 100 + i);
      set_epoch_len(2048);
      write_reg(ADDR_HIST_SHIFT, 4);
      model.hist_shift = 4;
      write_reg(ADDR_LOG_LEVEL, 32'h50 + step);
      for (int k = 0; k < PIPES; k++) begin
        set_profile(k, 7, 1000 + k, 10 + k);
      end
    end else begin
      if (first.error || first.aborted) begin
        fail($sformatf("reset step %0d: access in the first hclk cycle after hresetn rose was not taken", step));
      end
      if (step % 2) begin
        expect_reg(ADDR_HIST_SHIFT, 32'h3 + step, "HIST_SHIFT written in the first hclk cycle after hresetn rose");
        model.hist_shift = 3 + step;
        foreach (others[i]) begin
          if (others[i] == ADDR_HIST_SHIFT) saved[i] = 3 + step;
        end
        read_reg(target, first.rdata);
      end
      if (first.rdata != previous && first.rdata != value) begin
        fail($sformatf("reset step %0d: register %04h holds %08h after a write of %08h cut short, expected %08h or %08h",
                       step, target, first.rdata, value, previous, value));
      end
      read_reg(target, again);
      check_value("register after a write cut short, read twice", first.rdata, again);
      foreach (others[i]) begin
        if (others[i] != target) expect_reg(others[i], saved[i], "register untouched by a write cut short");
      end
      if (step % 2) begin
        model.fall[step % 4][7] = again;
      end
    end
  endtask

  function automatic int unsigned stale_queue(int k, int bank);
    return 4 * (40 + k) + bank;
  endfunction

  // The bank write registers have no reset and keep the last event's word
  // through a core reset, so after the walk that word must still read zero,
  // alone, beside a write in another bank, and after its first event.
  task automatic check_walk_after_reset(input bit bypass);
    longint n0;
    traffic_off();
    wait_cycles(12);
    for (int k = 0; k < PIPES; k++) begin
      for (int bank = 0; bank < 4; bank++) schedule(edge_count + 4 + bank, k, stale_queue(k, bank), 20 + 4 * k + bank);
    end
    wait_cycles(20);
    for (int k = 0; k < PIPES; k++) begin
      for (int bank = 0; bank < 4; bank++) check_record(k, stale_queue(k, bank));
    end

    // Timer pulses in reset, with timer mode set before it. With bypass,
    // test_mode is high from inside the reset until edge R + 1 has loaded the
    // synchroniser, so the partitions never run with their clock gates forced on.
    set_timer_mode(1);
    assert_core_reset();
    schedule_pulse(edge_count + 4, 2);
    schedule_pulse(edge_count + 12, 12);
    if (bypass) begin
      wait_cycles(2);
      test_mode = 1;
    end
    #(core_reset_ns);
    release_core_reset();
    if (bypass) begin
      wait_edge(release_edge + 1);
      test_mode = 0;
    end
    schedule_pulse(edge_count + 4, 3);
    wait_edge(release_edge + WALK_EDGES + 8);
    check_epoch_registers();
    expect_reg(ADDR_CTRL, 2, "CTRL after a core reset in timer mode");

    for (int k = 0; k < PIPES; k++) begin
      for (int bank = 0; bank < 4; bank++) check_record(k, stale_queue(k, bank));
    end
    for (int bank = 0; bank < 2; bank++) begin
      n0 = edge_count + 4;
      for (int k = 0; k < PIPES; k++) begin
        for (int c = 0; c < 200; c++) schedule(n0 + c, k, 4 * (100 + k) + bank + 2, (c % 2) ? -1 : 1);
      end
      wait_edge(n0 + 8);
      for (int k = 0; k < PIPES; k++) write_pipe(k, DEBUG_QUEUE, stale_queue(k, bank));
      if (edge_count > n0 + 190) fail("bench: debug reads outlasted the writes in the other bank");
      wait_edge(n0 + 210);
      for (int k = 0; k < PIPES; k++) sb.check_debug_result(k, stale_queue(k, bank));
    end

    // the first flip's export shows what these events read from the update copy
    n0 = edge_count + 4;
    for (int k = 0; k < PIPES; k++) begin
      for (int bank = 0; bank < 4; bank++) schedule(n0 + bank, k, stale_queue(k, bank), 3);
    end
    check_epoch(0);
    check_epoch_registers();
  endtask

  task automatic test_reset(input bit use_core, input bit use_ahb);
    start_slice();
    if (use_core) check_walk_after_reset(use_ahb);
    random_traffic(85, 200, 447, -20, 24);
    set_epoch_len(2048);
    write_reg(ADDR_HIST_SHIFT, 4);
    model.hist_shift = 4;
    write_reg(ADDR_LOG_LEVEL, 32'h4F);
    for (int k = 0; k < PIPES; k++) set_profile(k, 7, 1000 + k, 10 + k);
    check_epoch(0);
    for (int step = 0; step < 10; step++) begin
      reset_during_write(step, use_core, use_ahb);
    end
    begin
      int epoch = model.epoch_num;
      check_epoch(epoch);
    end
    quiesce();
    check_pipe_counters();
    sb.print_figures(0);
  endtask

  task automatic wait_bursts_done();
    bit busy = 1;
    while (busy) begin
      busy = 0;
      for (int k = 0; k < PIPES; k++) if (burst_quota[k] > 0) busy = 1;
      wait_cycles(8);
    end
    wait_cycles(40);
  endtask

  task automatic start_bursts(input int quota0, input int quota1, input int quota2, input int quota3, input int gap);
    int quotas [4] = '{quota0, quota1, quota2, quota3};
    for (int k = 0; k < PIPES; k++) begin
      burst_quota[k] = quotas[k];
      burst_gap[k] = gap;
      pipe_enable[k] = 1;
    end
    traffic = TRAFFIC_BURSTS;
  endtask

  task automatic expect_irq(input bit level, input string what);
    wait_cycles(12);
    if (irq_burst !== level) fail($sformatf("irq_burst %0b, expected %0b: %s", irq_burst, level, what));
  endtask

  // While all four FIFOs hold bursts the ring takes one a cycle from each in
  // turn, and after the last burst it takes the 3 or 4 left in each full FIFO.
  // The range allows one more either way for a FIFO that refills as it is served.
  task automatic check_storm(input int length);
    int written [PIPES];
    int total = sb.drained_pipes.size();
    int low = (length - 1) / 4 + 2;
    int high = (length + 3) / 4 + 5;
    for (int k = 0; k < PIPES; k++) written[k] = 0;
    foreach (sb.drained_pipes[i]) written[sb.drained_pipes[i]]++;
    for (int k = 0; k < PIPES; k++) begin
      if (written[k] < low || written[k] > high) begin
        fail($sformatf("pipe %0d wrote %0d of %0d bursts into the ring, expected %0d to %0d", k, written[k], length, low, high));
      end
    end
    for (int i = 0; i + 4 < total - 4; i++) begin
      if (sb.drained_pipes[i + 4] != sb.drained_pipes[i]) begin
        fail($sformatf("log entries %0d and %0d of a burst on every pipe come from pipes %0d and %0d, expected round robin",
                       i, i + 4, sb.drained_pipes[i], sb.drained_pipes[i + 4]));
        break;
      end
    end
  endtask

  // burst log
  task automatic test_log();
    bit [31:0] written;
    bit [63:0] entry;
    longint n0;
    start_slice();
    set_epoch_len(2048);
    for (int k = 0; k < PIPES; k++) set_profile(k, 0, 20, 10);

    // the zero record is armed, so the first rise after reset is a burst
    schedule(edge_count + 6, 0, 3, 25);
    wait_cycles(40);
    expect_reg(ADDR_LOG_WRITE, 1, "LOG_WRITE after the first burst");
    expect_reg(ADDR_LOG_UNREAD, 1, "LOG_UNREAD after the first burst");
    drain_log(0);

    // sparse bursts on every pipe, read while they arrive
    start_bursts(40, 40, 40, 40, 4);
    for (int i = 0; i < 3; i++) drain_log(0, 24);
    wait_bursts_done();
    drain_log(0);
    check_log_drops();

    // interrupt level, pending bit and enable
    write_reg(ADDR_LOG_LEVEL, 8);
    start_bursts(7, 0, 0, 0, 4);
    wait_bursts_done();
    expect_irq(0, "7 unread entries, level 8");
    expect_reg(ADDR_IRQ, 0, "IRQ below the level");
    start_bursts(0, 1, 0, 0, 4);
    wait_bursts_done();
    expect_irq(1, "8 unread entries, level 8");
    expect_reg(ADDR_IRQ, 1, "IRQ at the level");
    drain_log(0);
    expect_irq(1, "pending stays set after the entries are read");
    write_reg(ADDR_IRQ, 1);
    expect_irq(0, "cleared by software");
    expect_reg(ADDR_IRQ, 0, "IRQ after clearing");
    start_bursts(2, 2, 2, 2, 4);
    wait_bursts_done();
    expect_irq(1, "8 more unread entries");
    write_reg(ADDR_CTRL, 0);
    expect_irq(0, "irq_enable clear");
    expect_reg(ADDR_IRQ, 1, "IRQ pending with irq_enable clear");
    write_reg(ADDR_CTRL, 2);
    expect_irq(1, "irq_enable set again");
    write_reg(ADDR_IRQ, 1);
    expect_reg(ADDR_IRQ, 1, "IRQ set again while the level is reached");
    expect_irq(1, "cleared while the level is still reached");
    drain_log(0);
    write_reg(ADDR_IRQ, 1);
    expect_irq(0, "cleared after reading");
    write_reg(ADDR_LOG_LEVEL, 0);
    check_log_drops();

    // full ring, each FIFO keeps four
    start_bursts(64, 64, 64, 64, 4);
    wait_bursts_done();
    expect_reg(ADDR_LOG_UNREAD, 256, "LOG_UNREAD with a full ring");
    read_reg(ADDR_LOG_WRITE, written);
    check_value("LOG_WRITE with a full ring", (sb.log_head + 256) % 512, written);
    for (int k = 0; k < PIPES; k++) expect_reg(ADDR_LOG_DROP + 16'(4 * k), sb.drops_expected[k], "LOG_DROP with a full ring");
    start_bursts(6, 6, 6, 6, 10);
    wait_bursts_done();
    expect_reg(ADDR_LOG_UNREAD, 256, "LOG_UNREAD with a full ring and bursts waiting");
    expect_reg(ADDR_LOG_WRITE, written, "LOG_WRITE with a full ring and bursts waiting");
    for (int k = 0; k < PIPES; k++) expect_reg(ADDR_LOG_DROP + 16'(4 * k), sb.drops_expected[k] + 2, "LOG_DROP: six bursts into a four-entry FIFO");
    drain_log(1, 100);
    wait_cycles(40);
    drain_log(1);
    drain_log(1);
    check_log_drops();

    // one pipe bursting every cycle is served every cycle, so it drops nothing
    traffic_off();
    n0 = edge_count + 4;
    for (int q = 0; q < 40; q++) schedule(n0 + q, 2, q, -63);
    for (int c = 0; c < 40; c++) schedule(n0 + 50 + c, 2, c, 25);
    wait_edge(n0 + 120);
    drain_log(0);
    check_log_drops();

    // FIFO overflow
    n0 = edge_count + 4;
    for (int q = 0; q < 64; q++) begin
      for (int k = 0; k < PIPES; k++) schedule(n0 + q, k, q, -63);
    end
    for (int c = 0; c < 40; c++) begin
      for (int k = 0; k < PIPES; k++) schedule(n0 + 70 + c, k, c, 25);
    end
    wait_edge(n0 + 160);
    drain_log(1);
    check_storm(40);
    wait_cycles(20);
    drain_log(1);
    check_log_drops();

    // the log write index wraps at 512
    start_bursts(30, 30, 30, 30, 4);
    for (int i = 0; i < 4; i++) drain_log(0, 24);
    wait_bursts_done();
    drain_log(0);
    if (sb.log_entries_read < 512) fail($sformatf("only %0d log entries written, the index did not wrap", sb.log_entries_read));
    check_log_drops();
    begin
      int epoch = model.epoch_num;
      check_epoch(epoch);
    end
    sb.print_figures(0);
  endtask

  // parity collisions and injection
  task automatic test_parity();
    longint n0;
    longint f [4];
    bit [31:0] data;
    start_slice();
    set_epoch_len(2048);
    for (int e = 0; e < 4; e++) f[e] = release_edge + 1 + 2048 * (e + 1);

    // Pairs at distance 4 read the macro word that the first one writes.
    n0 = edge_count + 8;
    for (int i = 0; i < 64; i++) begin
      int distance = (i % 2) ? 4 : 1 + (i / 2) % 6;
      schedule(n0 + 8 * i, 0, 8 * i + 1, 7 + i % 5);
      schedule(n0 + 8 * i + distance, 0, 8 * i + 1, -3);
      schedule(n0 + 8 * i, 3, (8 * i + 6) % QUEUES, 30);
      schedule(n0 + 8 * i + 4, 3, (8 * i + 6) % QUEUES, 2);
    end
    wait_edge(n0 + 8 * 64 + 20);
    expect_reg(pipe_address(0, PARITY_COUNT), 0, "PARITY_COUNT after macro collisions, pipe 0");
    expect_reg(pipe_address(3, PARITY_COUNT), 0, "PARITY_COUNT after macro collisions, pipe 3");
    for (int i = 0; i < 64; i += 9) begin
      check_record(0, 8 * i + 1);
      check_record(3, (8 * i + 6) % QUEUES);
    end

    // injected error on pipe 1 queue 77
    write_pipe(1, PARITY_INJECT, 1);
    expect_reg(pipe_address(1, PARITY_INJECT), 1, "PARITY_INJECT previous the next write");
    model.inject_pending[1] = 1;
    wait_cycles(10);
    schedule(edge_count + 4, 1, 77, 5);
    wait_cycles(20);
    expect_reg(pipe_address(1, PARITY_INJECT), 0, "PARITY_INJECT after the next write");
    expect_reg(pipe_address(1, PARITY_COUNT), 0, "PARITY_COUNT after the injected write");
    check_record(1, 77);
    schedule(edge_count + 4, 1, 77, 3);
    wait_cycles(20);
    expect_reg(pipe_address(1, PARITY_COUNT), 1, "PARITY_COUNT after an event on the failed record");
    check_record(1, 77);
    n0 = edge_count + 4;
    schedule(n0, 1, 77, 2);
    schedule(n0 + 1, 1, 77, 2);
    schedule(n0 + 3, 1, 77, -1);
    schedule(n0 + 6, 1, 77, 4);
    schedule(n0 + 10, 1, 77, 1);
    schedule(n0 + 15, 1, 77, 1);
    wait_cycles(40);
    expect_reg(pipe_address(1, PARITY_COUNT), model.parity_count[1], "PARITY_COUNT with events forwarded from a failed record");
    check_record(1, 77);

    // The injected write on pipe 2 is the first touch after the flip, so the shadow keeps the good record.
    schedule(edge_count + 4, 2, 200, 9);
    wait_cycles(20);
    wait_edge(f[0] - 300);
    write_pipe(2, PARITY_INJECT, 1);
    model.inject_pending[2] = 1;
    schedule(f[0] + 3, 2, 200, 4);

    traffic = TRAFFIC_RANDOM;
    pipe_enable[0] = 1;
    event_percent[0] = 70;
    queue_low[0] = 0;
    queue_high[0] = QUEUES - 1;
    delta_low[0] = -10;
    delta_high[0] = 12;
    check_epoch(0);

    // injected record left idle
    write_pipe(3, PARITY_INJECT, 1);
    model.inject_pending[3] = 1;
    wait_cycles(10);
    schedule(edge_count + 4, 3, 300, 6);
    wait_cycles(20);
    check_record(2, 200);
    check_epoch(1);

    schedule(edge_count + 4, 1, 77, 1);
    schedule(edge_count + 30, 2, 200, 1);
    check_epoch(2);
    check_epoch(3);
    quiesce();
    for (int k = 1; k < PIPES; k++) check_record(k, (k == 1) ? 77 : ((k == 2) ? 200 : 300));
    check_pipe_counters();

    // events forwarded from an injected record, at distances 1 to 4
    for (int k = 0; k < PIPES; k++) begin
      write_pipe(k, PARITY_INJECT, 1);
      model.inject_pending[k] = 1;
    end
    wait_cycles(10);
    n0 = edge_count + 4;
    for (int k = 0; k < PIPES; k++) begin
      schedule(n0, k, 400 + k, 20);
      schedule(n0 + 1 + k, k, 400 + k, -3);
    end
    wait_cycles(20);
    for (int k = 0; k < PIPES; k++) check_record(k, 400 + k);
    check_pipe_counters();
    n0 = edge_count + 4;
    for (int k = 0; k < PIPES; k++) schedule(n0, k, 400 + k, 2);
    wait_cycles(20);
    for (int k = 0; k < PIPES; k++) check_record(k, 400 + k);
    check_pipe_counters();

    // Six failed records per pipe at depth 0, hit in turn, so that every event
    // counts in both SAT_COUNT and PARITY_COUNT and both pass 4096.
    for (int i = 0; i < 6; i++) begin
      for (int k = 0; k < PIPES; k++) begin
        write_pipe(k, PARITY_INJECT, 1);
        model.inject_pending[k] = 1;
      end
      wait_cycles(10);
      for (int k = 0; k < PIPES; k++) schedule(edge_count + 4, k, 410 + i, 0);
      wait_cycles(10);
    end
    n0 = edge_count + 4;
    for (int c = 0; c < 4200; c++) begin
      for (int k = 0; k < PIPES; k++) schedule(n0 + c, k, 410 + c % 6, -1 - c % 3);
    end
    wait_edge(n0 + 4220);
    check_pipe_counters();
    for (int k = 0; k < PIPES; k++) check_record(k, 410 + k);
    begin
      int epoch = model.epoch_num - 1;
      check_epoch(epoch);
    end
    sb.print_figures(0);
  endtask

  // saturation of depth and bursts, and the first burst after reset
  task automatic test_saturation();
    longint n0;
    start_slice();

    set_profile(3, 2, 1, 0);
    schedule(edge_count + 4, 3, 130, 1);

    // Bursts reach 31 with each crossing one cycle after the event ahead, then
    // stay there with crossings two cycles after it. Pipes take turns, so
    // that no FIFO overflows.
    for (int k = 0; k < PIPES; k++) set_profile(k, 1, 10, 5);
    n0 = edge_count + 20;
    for (int k = 0; k < PIPES; k++) begin
      for (int i = 0; i < 34; i++) begin
        schedule(n0 + 90 * k + 2 * i, k, 70, 10);
        schedule(n0 + 90 * k + 2 * i + 1, k, 70, -10);
      end
      for (int i = 0; i < 4; i++) begin
        schedule(n0 + 90 * k + 70 + 4 * i, k, 70, 10);
        schedule(n0 + 90 * k + 70 + 4 * i + 2, k, 70, -10);
      end
    end

    // 4161 steps of 63 reach 262,143 exactly
    n0 = edge_count + 200;
    for (int c = 0; c < 4200; c++) schedule(n0 + c, 0, 5, 63);
    for (int c = 0; c < 4200; c++) schedule(n0 + 4200 + c, 0, 5, -64);
    for (int c = 0; c < 20; c++) begin
      schedule(n0 + 8 * c, 1, 300, (c % 4 == 0) ? 3 : ((c % 4 == 1) ? -5 : ((c % 4 == 2) ? 0 : -1)));
      schedule(n0 + 8 * c + 3, 1, 301, (c % 2) ? 63 : -64);
    end

    // A clean record read from the macro with the high bits of the lower parity
    // span in use: pipe 2's queue 222 climbs to 16,383 in steps six cycles
    // apart, so that each event reads the word that the one before wrote, and
    // then takes one more event. Depth and peak bits 13:0 are all set.
    for (int c = 0; c < 260; c++) schedule(n0 + 400 + 6 * c, 2, 222, 63);
    schedule(n0 + 400 + 6 * 260, 2, 222, 3);
    schedule(n0 + 400 + 6 * 261 + 20, 2, 222, -1);

    check_epoch(0);

    // debug reads that meet the ramp's writes, with every field's high bits in use
    sb.watch(0, 5);
    for (int attempt = 0; attempt < 6; attempt++) begin
      write_pipe(0, DEBUG_QUEUE, 5);
      sb.check_watched_record(0);
    end
    sb.watching[0] = 0;

    set_hist_shift(12);
    drain_log(0);
    check_epoch(1);
    check_hist_lane(0, 1);
    check_record(0, 5);
    for (int k = 0; k < PIPES; k++) check_record(k, 70);
    check_record(3, 130);
    check_record(2, 222);
    check_epoch(2);
    quiesce();
    check_record(0, 5);
    check_pipe_counters();

    // unused indices read 0 while SAT_COUNT and FLIP_COUNT are not
    for (int k = 0; k < PIPES; k++) begin
      for (int index = DEBUG_HIGH + 1; index < RISE; index++) begin
        expect_reg(pipe_address(k, index), 0, $sformatf("pipe %0d unused index %0d", k, index));
      end
    end
    drain_log(0);
    check_log_drops();

    // an epoch past the 16-bit flip age, which saturates
    set_epoch_len(32'h1_0040);
    check_epoch(3);
    check_epoch_registers();
    check_pipe_counters();
    sb.print_figures(0);
  endtask

  // main
  initial begin
    core_clk = 0;
    hclk = 0;
    core_rst_n = 0;
    hresetn = 0;
    tmr_epoch = 0;
    tmr_time = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = 0;
    ahb_hprot = 0;
    ahb_hwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    for (int k = 0; k < PIPES; k++) begin
      event_valid[k] = 0;
      event_queue[k] = 0;
      event_delta[k] = 0;
      pipe_enable[k] = 0;
      burst_quota[k] = 0;
      burst_gap[k] = 4;
      burst_last[k] = 0;
      burst_cursor[k] = 0;
      hot_count[k] = 1;
      sweep_start[k] = 64'h7FFF_FFFF_FFFF;
      sweep_rate[k] = 1.0;
    end
    traffic = TRAFFIC_OFF;
    edge_count = 0;
    release_edge = -1;
    core_held = 1;
    last_core_rise = 0;
    hclk_count = 0;
    address_active = 0;
    data_active = 0;
    data_waits = 0;
    data_owner_us = 0;
    data_owner_other = 0;
    other_ready = 1;
    other_waits_left = 0;
    error_first = 0;
    hreset_request = 0;
    burst_spacing = 6;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.909;
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase)) hclk_phase = 0.37;
    void'($urandom(seed));
    model = new();
    agent = new(MAX_FAILURES);
    sb = new(model, agent, core_period / 2.0);

    // minimum reset lengths
    core_reset_ns = (16.0 * core_period > 16.0) ? 16.0 * core_period : 16.0;
    hreset_cycles = 8;
    while (2.0 * hreset_cycles < 16.0 * core_period) hreset_cycles++;
    hreset_remaining = hreset_cycles + 2;

    if (crc32_word({24'h0, 72'h39_3837_3635_3433_3231}, 9) != 32'hCBF4_3926) begin
      fail("CRC-32 of the check string");
    end

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(hclk_phase);
        forever #1.0 hclk = ~hclk;
      end
      begin
        #(100_000.0);
        $display("BENCH FAIL watchdog at edge %0d", edge_count);
        $finish;
      end
    join_none

    $display("test %s seed %0d core period %0.3f ns hclk phase %0.3f ns", test_name, seed, core_period, hclk_phase);
    case (test_name)
      "workload": test_workload();
      "flip": test_flip();
      "rehit": test_rehit();
      "sweep": test_sweep();
      "hist": test_hist();
      "reset_core": test_reset(1, 0);
      "reset_ahb": test_reset(0, 1);
      "reset_both": test_reset(1, 1);
      "ahb": test_ahb();
      "log": test_log();
      "parity": test_parity();
      "saturation": test_saturation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (agent.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", agent.failures);
    end
    $finish;
  end

endmodule
