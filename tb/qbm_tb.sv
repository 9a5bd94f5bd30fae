// Quillwort-BM top-level testbench
module qbm_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import qbm_pkg::*;
  import qbm_model_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_CONTROL    = 12'h008;
  localparam logic [11:0] REG_BUF_LOW    = 12'h00C;
  localparam logic [11:0] REG_SPILL_LOW  = 12'h010;
  localparam logic [11:0] REG_FREE_COUNT = 12'h014;

  localparam logic [31:0] ID_VALUE     = 32'h5142_4D01;
  localparam logic [31:0] CONFIG_VALUE = 32'h0001_800C;

  localparam int SWEEP_CYCLES = 256;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime PCLK_DRIVE = 1.0;
  localparam realtime PCLK_SAMPLE = 3.0;
  localparam realtime THRU_PERIOD = 1.0;
  localparam realtime THRU_DRIVE = 0.12;
  localparam realtime THRU_SAMPLE = 0.30;

  function automatic logic [11:0] reg_drop_delay(int class_index);
    return 12'h020 + 12'(16 * class_index);
  endfunction

  function automatic logic [11:0] reg_drop_floor(int class_index);
    return 12'h024 + 12'(16 * class_index);
  endfunction

  function automatic logic [11:0] reg_spill_delay(int class_index);
    return 12'h028 + 12'(16 * class_index);
  endfunction

  function automatic logic [11:0] reg_spill_floor(int class_index);
    return 12'h02C + 12'(16 * class_index);
  endfunction

  function automatic logic [11:0] reg_queue_status(int queue);
    return 12'h100 + 12'(4 * queue);
  endfunction

  function automatic logic [11:0] reg_rate(int queue);
    return 12'h200 + 12'(4 * queue);
  endfunction

  function automatic logic [11:0] reg_port(int port, int offset);
    return 12'h300 + 12'(32 * port + offset);
  endfunction

  function automatic logic [11:0] reg_drop_packets(int port, int queue);
    return 12'h800 + 12'(256 * port + 4 * queue);
  endfunction

  // Run settings
  string test_name = "workload";
  string test_pin_path;
  real period_ns = 0.889;
  int unsigned seed = 1;
  realtime core_drive;
  realtime core_sample;
  realtime time_limit;
  int errors = 0;
  qbm_model model;

  // Clocks, resets and pins
  logic clk_core = 0;
  logic pclk = 0;
  logic clk_thru = 0;
  logic rst_core_n = 0;
  logic rst_apb_n = 0;

  logic [NUM_PORTS-1:0] port_valid = '0;
  wire [NUM_PORTS-1:0] port_ready;
  logic [NUM_PORTS-1:0] port_start = '0;
  logic [NUM_PORTS-1:0] port_end = '0;
  logic [255:0] port_data [NUM_PORTS];
  logic [5:0] port_bytes [NUM_PORTS];
  logic [5:0] port_queue [NUM_PORTS];
  wire clk_half_out;
  wire clk_qtr_out;

  logic deq_req_valid = 0;
  wire deq_req_ready;
  logic [5:0] deq_req_queue = '0;
  wire deq_valid;
  wire [511:0] deq_data;
  wire deq_sop;
  wire deq_eop;
  wire deq_abort;
  wire [6:0] deq_bytes;
  wire [5:0] deq_queue;
  wire [3:0] deq_epoch;
  wire deq_empty;

  wire spill_valid;
  logic spill_ready = 1;
  wire [1023:0] spill_data;
  wire [1:0] spill_lane_valid;
  wire [11:0] spill_queue;
  wire [5:0] spill_port;
  wire [7:0] spill_epoch;
  wire [1:0] spill_sop;
  wire [1:0] spill_eop;
  wire [1:0] spill_abort;
  wire [13:0] spill_bytes;

  logic [319:0] thru_in = '0;
  wire [319:0] thru_out;

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic scan_en = 0;
  logic test_mode = 0;
  wire [TOP_SCAN_CHAINS-1:0] scan_out;

  quillwort_bm dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pclk(pclk),
    .rst_apb_n(rst_apb_n),
    .clk_thru(clk_thru),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(scan_out),
    .port0_valid(port_valid[0]),
    .port0_ready(port_ready[0]),
    .port0_data(port_data[0]),
    .port0_start(port_start[0]),
    .port0_end(port_end[0]),
    .port0_bytes(port_bytes[0]),
    .port0_queue(port_queue[0]),
    .port1_valid(port_valid[1]),
    .port1_ready(port_ready[1]),
    .port1_data(port_data[1]),
    .port1_start(port_start[1]),
    .port1_end(port_end[1]),
    .port1_bytes(port_bytes[1]),
    .port1_queue(port_queue[1]),
    .port2_valid(port_valid[2]),
    .port2_ready(port_ready[2]),
    .port2_data(port_data[2]),
    .port2_start(port_start[2]),
    .port2_end(port_end[2]),
    .port2_bytes(port_bytes[2]),
    .port2_queue(port_queue[2]),
    .port3_valid(port_valid[3]),
    .port3_ready(port_ready[3]),
    .port3_data(port_data[3]),
    .port3_start(port_start[3]),
    .port3_end(port_end[3]),
    .port3_bytes(port_bytes[3]),
    .port3_queue(port_queue[3]),
    .port4_valid(port_valid[4]),
    .port4_ready(port_ready[4]),
    .port4_data(port_data[4]),
    .port4_start(port_start[4]),
    .port4_end(port_end[4]),
    .port4_bytes(port_bytes[4]),
    .port4_queue(port_queue[4]),
    .port5_valid(port_valid[5]),
    .port5_ready(port_ready[5]),
    .port5_data(port_data[5]),
    .port5_start(port_start[5]),
    .port5_end(port_end[5]),
    .port5_bytes(port_bytes[5]),
    .port5_queue(port_queue[5]),
    .port6_valid(port_valid[6]),
    .port6_ready(port_ready[6]),
    .port6_data(port_data[6]),
    .port6_start(port_start[6]),
    .port6_end(port_end[6]),
    .port6_bytes(port_bytes[6]),
    .port6_queue(port_queue[6]),
    .port7_valid(port_valid[7]),
    .port7_ready(port_ready[7]),
    .port7_data(port_data[7]),
    .port7_start(port_start[7]),
    .port7_end(port_end[7]),
    .port7_bytes(port_bytes[7]),
    .port7_queue(port_queue[7]),
    .clk_half_out(clk_half_out),
    .clk_qtr_out(clk_qtr_out),
    .deq_req_valid(deq_req_valid),
    .deq_req_ready(deq_req_ready),
    .deq_req_queue(deq_req_queue),
    .deq_valid(deq_valid),
    .deq_data(deq_data),
    .deq_sop(deq_sop),
    .deq_eop(deq_eop),
    .deq_abort(deq_abort),
    .deq_bytes(deq_bytes),
    .deq_queue(deq_queue),
    .deq_epoch(deq_epoch),
    .deq_empty(deq_empty),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_data(spill_data),
    .spill_lane_valid(spill_lane_valid),
    .spill_queue(spill_queue),
    .spill_port(spill_port),
    .spill_epoch(spill_epoch),
    .spill_sop(spill_sop),
    .spill_eop(spill_eop),
    .spill_abort(spill_abort),
    .spill_bytes(spill_bytes),
    .thru_in(thru_in),
    .thru_out(thru_out),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Reporting
  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR: [%0d] %s", core_cycle, text);
    if (errors == 40)
      $display("ERROR: further bench errors are counted but not printed");
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", core_cycle, test_name, text);
  endfunction

  // "1 port", "2 ports"
  function automatic string count_of(int count, string word);
    if (count == 1)
      return $sformatf("1 %s", word);
    return $sformatf("%0d %ss", count, word);
  endfunction

  // Random numbers, independent of $urandom so that a run repeats exactly
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Cycle count and clock edges
  longint core_cycle = 0;
  realtime core_edge_time = 0;
  int half_rises = 0;
  int qtr_rises = 0;
  realtime half_rise_time = -1;
  realtime qtr_rise_time = -1;

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_time = $realtime;
  end

  always @(posedge clk_half_out) begin
    half_rises++;
    half_rise_time = $realtime;
  end

  always @(posedge clk_qtr_out) begin
    qtr_rises++;
    qtr_rise_time = $realtime;
  end

  realtime pclk_rise_time = -1;

  always @(posedge pclk)
    pclk_rise_time = $realtime;

  // Clock generators
  task automatic run_core_clock();
    realtime high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    realtime low = period_ns - high;
    #0.25;
    forever begin
      clk_core = 1;
      #(high);
      clk_core = 0;
      #(low);
    end
  endtask

  // pclk stops low after its current cycle while pclk_stopped is set, and rises again as it is cleared.
  bit pclk_stopped = 0;

  task automatic run_pclk(realtime offset);
    #(offset);
    forever begin
      pclk = 1;
      #(PCLK_PERIOD / 2);
      pclk = 0;
      #(PCLK_PERIOD / 2);
      if (pclk_stopped)
        wait (!pclk_stopped);
    end
  endtask

  task automatic run_thru_clock(realtime offset);
    #(offset);
    forever begin
      clk_thru = 1;
      #(THRU_PERIOD / 2);
      clk_thru = 0;
      #(THRU_PERIOD / 2);
    end
  endtask

  // Reset bookkeeping
  int core_resets = 0;
  longint core_assert_cycle = 0;
  realtime core_assert_time = 0;
  longint core_rise_cycle = -1;
  realtime core_read_ok_after = 1.0e12;
  bit awaiting_restart = 0;
  bit awaiting_release = 0;
  bit release_late_reported = 0;
  longint restart_cycle = -1;
  longint release_cycle = -1;
  int qtr_since_restart = 0;
  bit core_up = 0;
  realtime apb_release_time = -1.0e12;
  int settings_grace;
  int admission_grace;

  // Forwarded clock checks
  longint last_half_cycle = -1;
  longint last_qtr_cycle = -1;
  int half_seen = 0;
  int qtr_seen = 0;
  bit half_now = 0;
  bit qtr_now = 0;
  int clock_faults = 0;

  function automatic void clock_fault(string text);
    clock_faults++;
    if (clock_faults <= 8)
      fail(text);
  endfunction

  // Spacing holds from the edge before a reset until the clocks stop, and again from the restart. It is
  // judged only once the clocks have restarted after a reset, because the divider starts from any state at
  // power-up and can give edges one cycle apart before the power-up reset reaches it.
  function automatic bit regular_since(longint previous);
    return restart_cycle >= 0 && previous >= 0 && (awaiting_restart || previous >= restart_cycle);
  endfunction

  function automatic void check_clocks(longint cycle);
    half_now = half_rises != half_seen;
    qtr_now = qtr_rises != qtr_seen;
    if (half_now && half_rises - half_seen > 1)
      clock_fault("clk_half_out rose twice in one clk_core cycle");
    half_seen = half_rises;
    qtr_seen = qtr_rises;
    if (half_now && half_rise_time != core_edge_time)
      clock_fault($sformatf("clk_half_out rose at %t, off the clk_core edge at %t", half_rise_time, core_edge_time));
    if (qtr_now && qtr_rise_time != core_edge_time)
      clock_fault($sformatf("clk_qtr_out rose at %t, off the clk_core edge at %t", qtr_rise_time, core_edge_time));
    // Judge the phase of the two gates only after the first restart, since the power-up reset reaches
    // their enable registers a few cycles after the first clk_core edges.
    if (qtr_now && !half_now && restart_cycle >= 0)
      clock_fault("clk_qtr_out rose without clk_half_out");
    if (!rst_core_n && cycle > core_assert_cycle + 4 && (half_now || qtr_now))
      clock_fault("forwarded clock still running 4 cycles into rst_core_n");
    if (rst_core_n && awaiting_restart && half_now) begin
      awaiting_restart = 0;
      restart_cycle = cycle;
      qtr_since_restart = 0;
    end else if (half_now && regular_since(last_half_cycle) && cycle - last_half_cycle != 2)
      clock_fault($sformatf("clk_half_out edges %0d cycles apart", cycle - last_half_cycle));
    if (qtr_now && regular_since(last_qtr_cycle) && cycle - last_qtr_cycle != 4)
      clock_fault($sformatf("clk_qtr_out edges %0d cycles apart", cycle - last_qtr_cycle));
    if (qtr_now)
      qtr_since_restart++;
    if (half_now)
      last_half_cycle = cycle;
    if (qtr_now)
      last_qtr_cycle = cycle;
  endfunction

  always @(negedge clk_core) begin
    #(core_drive);
    if (clk_half_out !== 1'b0 || clk_qtr_out !== 1'b0)
      clock_fault("forwarded clock high in the low phase of clk_core");
  end

  // Port sources
  typedef struct {
    int queue;
    int bytes;
    int end_field;
    int cut_beats;
    bit no_start;
    longint not_before;
    bit align_qtr;
    bit line_start;
  } job_t;

  job_t jobs [NUM_PORTS][$];
  bit stream_on [NUM_PORTS];
  int stream_queues [NUM_PORTS][$];
  int stream_lengths [NUM_PORTS][$];
  int stream_min [NUM_PORTS];
  int stream_max [NUM_PORTS];
  int stream_queue_index [NUM_PORTS];
  int stream_length_index [NUM_PORTS];
  real rate_gbps [NUM_PORTS];
  bit pace_beats [NUM_PORTS];
  real pace_credit [NUM_PORTS];
  bit source_active [NUM_PORTS];
  bit source_pending [NUM_PORTS];
  bit source_restart [NUM_PORTS];
  bit ready_seen [NUM_PORTS];
  int next_seq [NUM_PORTS];
  int starts_taken [NUM_PORTS];
  longint last_start_cycle [NUM_PORTS];
  longint last_beat_cycle = 0;
  longint beats_taken [NUM_PORTS];
  longint window_bits [NUM_PORTS];
  longint window_from = -1;
  longint window_to = -1;
  bit ready_watch = 0;
  longint ready_low [NUM_PORTS];
  longint ready_fell [NUM_PORTS];
  bit start_logging = 0;
  longint start_log [NUM_PORTS][$];

  // Halves offered to the spill lanes: the cycle in which the first byte of each 64-byte half of a packet is
  // taken, which is on the packet's even beats
  typedef struct {
    longint cycle;
    int seq;
  } arrival_t;

  bit share_logging = 0;
  arrival_t half_arrivals [NUM_PORTS][$];

  // Spill turns. While turns are on, a stream packet to a turn queue starts only while fewer than
  // SPILL_TURNS ports hold a turn, and otherwise goes to the port's next fallback queue. A port holds its turn
  // from the start of the packet until its end beat is taken, so no more than SPILL_TURNS ports are ever
  // inside such packets at the pins.
  localparam int SPILL_TURNS = 2;
  bit turns_on = 0;
  bit turn_queue [NUM_QUEUES];
  int turn_fallback [NUM_PORTS][$];
  int turn_refused [NUM_PORTS];
  bit turn_held [NUM_PORTS];
  int turns_held = 0;
  int turns_refused = 0;

  function automatic void release_turn(int port);
    if (turn_held[port]) begin
      turn_held[port] = 0;
      turns_held--;
    end
  endfunction

  function automatic job_t make_job(int queue, int bytes);
    job_t job;
    job.queue = queue;
    job.bytes = bytes;
    job.end_field = -1;
    job.cut_beats = 0;
    job.no_start = 0;
    job.not_before = 0;
    job.align_qtr = 0;
    job.line_start = 0;
    return job;
  endfunction

  function automatic void send(int port, int queue, int bytes);
    jobs[port].push_back(make_job(queue, bytes));
  endfunction

  function automatic bit source_idle(int port);
    return jobs[port].size() == 0 && !source_active[port] && !source_pending[port] && !stream_on[port];
  endfunction

  function automatic bit sources_idle();
    for (int p = 0; p < NUM_PORTS; p++)
      if (!source_idle(p))
        return 0;
    return 1;
  endfunction

  function automatic void stream(int port, int queues[$], int lengths[$], real rate);
    stream_queues[port] = queues;
    stream_lengths[port] = lengths;
    stream_queue_index[port] = port;
    stream_length_index[port] = port;
    rate_gbps[port] = rate;
    pace_beats[port] = 0;
    stream_on[port] = 1;
  endfunction

  // A paced stream offers each beat only once the port's byte credit at the rate covers it, as a MAC
  // delivers a packet, and charges 20 bytes of preamble and gap to the start beat.
  function automatic void stream_paced(int port, int queues[$], int lengths[$], real rate);
    stream(port, queues, lengths, rate);
    pace_beats[port] = 1;
    pace_credit[port] = 0.0;
  endfunction

  function automatic void stop_streams();
    for (int p = 0; p < NUM_PORTS; p++)
      stream_on[p] = 0;
  endfunction

  function automatic int beats_of(job_t job);
    if (job.cut_beats > 0)
      return job.cut_beats;
    return (job.bytes + 31) / 32;
  endfunction

  // Bytes of line time that a beat takes, preamble and gap included on the start beat
  function automatic int beat_cost(job_t job, int beat, int beats);
    int bytes = beat == beats - 1 ? job.bytes - 32 * (beats - 1) : 32;
    return beat == 0 ? bytes + 20 : bytes;
  endfunction

  // Drive a beat for the next clk_half edge and take the one of this edge, so the sampled ready and
  // the reset pin at the edge decide every transfer.
  task automatic run_source(int port);
    job_t job;
    bit have_job = 0;
    bit from_stream = 0;
    int beat = 0;
    int beats = 0;
    int seq = 0;
    realtime next_start = 0;
    bit pin;
    bit taken;
    real step;
    longint cycle;
    forever begin
      @(posedge clk_half_out);
      pin = rst_core_n;
      #(core_drive);
      cycle = core_cycle;
      taken = 0;

      // add the credit of one clk_half cycle
      step = rate_gbps[port] * 2.0 * period_ns / 8.0;
      if (pace_beats[port])
        pace_credit[port] += step;

      // take the beat of this edge
      if (source_restart[port]) begin
        source_restart[port] = 0;
        source_active[port] = 0;
        port_valid[port] = 0;
        release_turn(port);
      end else if (port_valid[port] && ready_seen[port] && pin) begin
        int count = 32;
        if (port_end[port]) begin
          count = port_bytes[port];
          if (count == 0 || count > 32)
            count = 32;
        end
        model.port_beat(port, port_start[port], port_end[port], int'(port_bytes[port]), int'(port_queue[port]),
                        port_data[port], cycle);
        taken = 1;
        if (share_logging && beat % 2 == 0 && !job.no_start)
          half_arrivals[port].push_back('{cycle, seq});
        if (pace_beats[port])
          pace_credit[port] -= count + (port_start[port] ? 20 : 0);
        beats_taken[port]++;
        last_beat_cycle = cycle;
        if (cycle >= window_from && cycle < window_to)
          window_bits[port] += 8 * (count + (port_start[port] ? 20 : 0));
        if (port_start[port]) begin
          starts_taken[port]++;
          if (start_logging)
            start_log[port].push_back(cycle);
          last_start_cycle[port] = cycle;
        end
        beat++;
        if (beat == beats) begin
          source_active[port] = 0;
          release_turn(port);
        end
      end

      // Bank no more than a start beat and one cycle's credit. A flowing source never reaches the cap,
      // which only keeps a source that waited from bursting.
      if (pace_beats[port] && pace_credit[port] > 52.0 + step)
        pace_credit[port] = 52.0 + step;

      // pick the next packet, and give up a stream packet that pacing held back when the stream stops
      if (have_job && from_stream && !stream_on[port])
        have_job = 0;
      if (!source_active[port] && !have_job) begin
        if (jobs[port].size() > 0) begin
          job = jobs[port].pop_front();
          have_job = 1;
          from_stream = 0;
        end else if (stream_on[port] && stream_queues[port].size() > 0) begin
          job = make_job(stream_queues[port][stream_queue_index[port] % stream_queues[port].size()], 64);
          stream_queue_index[port]++;
          if (stream_lengths[port].size() > 0) begin
            job.bytes = stream_lengths[port][stream_length_index[port] % stream_lengths[port].size()];
            stream_length_index[port]++;
          end else
            job.bytes = random_range(stream_min[port], stream_max[port]);
          have_job = 1;
          from_stream = 1;
        end
      end
      if (!source_active[port] && have_job && rst_core_n) begin
        realtime take_time = $realtime - core_drive + 2.0 * period_ns;
        realtime wire_time = rate_gbps[port] > 0.0 ? (job.bytes + 20) * 8.0 / rate_gbps[port] : 0.0;
        bit allowed = cycle + 2 >= job.not_before;
        if (job.align_qtr && last_qtr_cycle >= 0 && ((cycle + 2 - last_qtr_cycle) % 4) != 0)
          allowed = 0;
        if (rate_gbps[port] > 0.0 && !pace_beats[port] && take_time < next_start - 0.001)
          allowed = 0;
        if (allowed && turns_on && from_stream && turn_queue[job.queue]) begin
          if (turns_held < SPILL_TURNS) begin
            turn_held[port] = 1;
            turns_held++;
          end else begin
            job.queue = turn_fallback[port][turn_refused[port] % turn_fallback[port].size()];
            turn_refused[port]++;
            turns_refused++;
          end
        end
        if (allowed) begin
          if (take_time - next_start > wire_time)
            next_start = take_time;
          next_start += wire_time;
          have_job = 0;
          source_active[port] = 1;
          beat = 0;
          beats = beats_of(job);
          seq = next_seq[port];
          next_seq[port]++;

          // Start a waiting packet with the credit of its start beat only, so that its line time runs from
          // that beat. Banked credit would bring every later beat one clk_half cycle earlier.
          if (job.line_start && pace_beats[port])
            pace_credit[port] = beat_cost(job, 0, beats);
        end
      end

      source_pending[port] = have_job;

      // drive the beat, or an idle cycle while a paced source waits for credit
      if (source_active[port] && pace_beats[port] && !(port_valid[port] && !taken) &&
          pace_credit[port] < beat_cost(job, beat, beats))
        port_valid[port] = 0;
      else if (source_active[port]) begin
        bit last = beat == beats - 1 && job.cut_beats == 0;
        port_valid[port] = 1;
        port_start[port] = beat == 0 && !job.no_start;
        port_end[port] = last;
        if (!last)
          port_bytes[port] = 6'd32;
        else if (job.end_field >= 0)
          port_bytes[port] = 6'(job.end_field);
        else
          port_bytes[port] = 6'(job.bytes - 32 * (beats - 1));
        port_queue[port] = beat == 0 ? 6'(job.queue) : 6'(job.queue) ^ 6'h2A;
        port_data[port] = beat_payload(port, seq, beat);
      end else
        port_valid[port] = 0;

      #(core_sample - core_drive);
      ready_seen[port] = port_ready[port];
      if (rst_core_n && core_up && !port_ready[port])
        ready_fell[port]++;
      if (ready_watch && rst_core_n && core_up && !port_ready[port]) begin
        if (ready_low[port] == 0)
          fail($sformatf("port%0d_ready fell", port));
        ready_low[port]++;
      end
    end
  endtask

  // Egress: requests and responses
  typedef struct {
    int queue;
    longint cycle;
    bit idle;
  } request_t;

  typedef struct {
    int queue;
    bit empty;
    int port;
    int seq;
    longint request;
    longint first;
  } response_t;

  request_t outstanding[$];
  int plan_queue[$];
  longint plan_cycle[$];
  bit egress_stream = 0;
  int egress_list[$];
  int egress_next = 0;
  bit request_from_plan = 0;
  bit request_ready_seen = 0;
  bit request_ready_watch = 0;
  longint request_ready_low = 0;
  longint requests_taken = 0;
  response_t responses[$];
  bit log_responses = 0;

  bit response_open = 0;
  int response_count = 0;
  int response_beats = 0;
  bit response_sop = 0;
  int response_epoch = 0;
  longint response_first = 0;
  logic [7:0] response_cell [BYTES_PER_CELL];
  longint cells_out = 0;
  longint empties_out = 0;
  longint last_cell_cycle = 0;
  longint window_cells = 0;
  int worst_latency = 0;
  int idle_requests = 0;

  function automatic void plan(int queue, longint cycle);
    plan_queue.push_back(queue);
    plan_cycle.push_back(cycle);
  endfunction

  function automatic void egress_edge(longint cycle, bit pin);
    if (deq_req_valid && request_ready_seen && pin) begin
      request_t request;
      request.queue = deq_req_queue;
      request.cycle = cycle;
      request.idle = outstanding.size() == 0;
      outstanding.push_back(request);
      requests_taken++;
      if (request_from_plan) begin
        void'(plan_queue.pop_front());
        void'(plan_cycle.pop_front());
      end else
        egress_next++;
      deq_req_valid = 0;
    end
    if (!rst_core_n) begin
      deq_req_valid = 0;
      return;
    end
    if (deq_req_valid)
      return;
    request_from_plan = 0;
    if (plan_queue.size() > 0 && plan_cycle[0] <= cycle + 1) begin
      deq_req_valid = 1;
      deq_req_queue = 6'(plan_queue[0]);
      request_from_plan = 1;
    end else if (egress_stream && egress_list.size() > 0) begin
      deq_req_valid = 1;
      deq_req_queue = 6'(egress_list[egress_next % egress_list.size()]);
    end
  endfunction

  function automatic void finish_response(request_t request, bit empty, bit eop, bit abort, longint cycle);
    response_t entry;
    logic [31:0] tag = {response_cell[3], response_cell[2], response_cell[1], response_cell[0]};
    model.dequeue_cell(request.queue, request.cycle, cycle, empty, response_epoch, response_sop, eop, abort,
                       response_count, response_cell);
    if (log_responses) begin
      entry.queue = request.queue;
      entry.empty = empty;
      entry.port = !empty && response_sop ? int'(tag[26:24]) : -1;
      entry.seq = !empty && response_sop ? int'(tag[23:0]) : -1;
      entry.request = request.cycle;
      entry.first = response_first;
      responses.push_back(entry);
    end
    if (!empty) begin
      cells_out++;
      last_cell_cycle = cycle;
      if (response_first >= window_from && response_first < window_to)
        window_cells++;
    end else
      empties_out++;
    void'(outstanding.pop_front());
    response_open = 0;
  endfunction

  // A beat seen after edge c is on the port for edge c + 1.
  function automatic void dequeue_beat(longint cycle);
    request_t request;
    int count;
    if (outstanding.size() == 0) begin
      fail("deq_valid without an outstanding request");
      return;
    end
    request = outstanding[0];
    if (!response_open) begin
      int latency = int'(cycle + 1 - request.cycle);
      if (request.idle) begin
        idle_requests++;
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency > 8)
          fail($sformatf("first beat of the request taken at %0d came %0d cycles later", request.cycle, latency));
      end
      response_open = 1;
      response_count = 0;
      response_beats = 0;
      response_sop = deq_sop;
      response_epoch = deq_epoch;
      response_first = cycle;
    end else begin
      if (deq_sop)
        fail("deq_sop on a beat after the first of a cell");
      if (deq_epoch != response_epoch)
        fail("deq_epoch changed inside a cell");
    end
    if (deq_queue != 6'(request.queue))
      fail($sformatf("beat for queue %0d answers a request for queue %0d", deq_queue, request.queue));
    if (deq_empty) begin
      if (response_beats != 0)
        fail("empty beat inside a cell");
      if (deq_bytes != 0 || deq_data != '0 || deq_sop || deq_eop || deq_abort)
        fail("empty beat with bytes, data or flags");
      finish_response(request, 1, 0, 0, cycle);
      return;
    end
    count = deq_bytes;
    if (count < 1 || count > 64) begin
      fail($sformatf("deq_bytes %0d", count));
      count = 64;
    end
    for (int i = 0; i < count; i++)
      if (response_count + i < BYTES_PER_CELL)
        response_cell[response_count + i] = deq_data[8*i +: 8];
    response_count += count;
    response_beats++;
    if (deq_abort && !deq_eop)
      fail("deq_abort without deq_eop");
    if (!deq_eop && count != 64)
      fail($sformatf("beat of %0d bytes that does not end its packet", count));
    if (response_count > BYTES_PER_CELL) begin
      fail("cell longer than 256 bytes");
      response_count = BYTES_PER_CELL;
    end
    if (deq_eop || response_count == BYTES_PER_CELL || count != 64)
      finish_response(request, 0, deq_eop, deq_abort, cycle);
  endfunction

  // Reset outputs: four fall with the pin, the rest within four cycles, and all stay low until the
  // release edge, when every ready rises together on a clk_qtr edge.
  function automatic void check_reset_outputs(longint cycle);
    bit any_ready = port_ready != '0 || deq_req_ready;
    bit all_ready = port_ready == '1 && deq_req_ready;
    bit controls = deq_sop || deq_eop || deq_abort || deq_empty || spill_lane_valid != '0;
    if (!rst_core_n) begin
      if (port_ready != '0 || deq_req_ready || deq_valid || spill_valid)
        fail("ready, deq_valid or spill_valid high while rst_core_n is low");
      if (cycle > core_assert_cycle + 4 && controls)
        fail($sformatf("control output high 4 cycles into rst_core_n (sop %b eop %b abort %b empty %b lanes %b)",
                       deq_sop, deq_eop, deq_abort, deq_empty, spill_lane_valid));
      return;
    end
    if (!awaiting_release)
      return;
    if (!any_ready) begin
      if (deq_valid || spill_valid || controls)
        fail($sformatf("control output high before the release edge (deq_valid %b spill_valid %b sop %b eop %b abort %b empty %b lanes %b)",
                       deq_valid, spill_valid, deq_sop, deq_eop, deq_abort, deq_empty, spill_lane_valid));
      if (cycle - core_rise_cycle > 24 && !release_late_reported) begin
        release_late_reported = 1;
        fail("no release edge within 24 clk_core cycles of rst_core_n rising");
      end
      return;
    end
    awaiting_release = 0;
    release_cycle = cycle;
    core_up = 1;
    core_read_ok_after = $realtime + 3 * PCLK_PERIOD;
    if (!all_ready)
      fail($sformatf("readies rose apart at the release edge (ports %b, dequeue %b)", port_ready, deq_req_ready));
    if (!qtr_now)
      fail("release edge is not a clk_qtr edge");
    if (awaiting_restart || qtr_since_restart < 3)
      fail($sformatf("release edge only %0d clk_qtr edges after the clocks restarted", qtr_since_restart - 1));
    if (cycle - core_rise_cycle > 24)
      fail($sformatf("release edge %0d cycles after rst_core_n rose", cycle - core_rise_cycle));
  endfunction

  task automatic run_core_agent();
    bit pin;
    longint cycle;
    forever begin
      @(posedge clk_core);
      pin = rst_core_n;
      #(core_drive);
      cycle = core_cycle;
      check_clocks(cycle);
      egress_edge(cycle, pin);
      #(core_sample - core_drive);
      request_ready_seen = deq_req_ready;
      if (request_ready_watch && core_up && rst_core_n && !deq_req_ready) begin
        if (request_ready_low == 0)
          fail("deq_req_ready fell under requests for cells of 64 bytes");
        request_ready_low++;
      end
      check_reset_outputs(cycle);
      if (rst_core_n && deq_valid)
        dequeue_beat(cycle);
    end
  endtask

  // Spill port: the HBM side
  bit spill_random = 0;
  realtime spill_hold_from = -1;
  realtime spill_hold_to = -1;
  bit spill_seen_valid = 0;
  int spill_seen_resets = 0;
  logic [1023:0] seen_data;
  logic [1:0] seen_lane_valid;
  logic [11:0] seen_queue;
  logic [5:0] seen_port;
  logic [7:0] seen_epoch;
  logic [1:0] seen_sop;
  logic [1:0] seen_eop;
  logic [1:0] seen_abort;
  logic [13:0] seen_bytes;
  longint spill_beats = 0;
  longint halves_out = 0;
  longint last_half_out = 0;

  typedef struct {
    longint cycle;
    int lane;
    int port;
    bit sop;
    bit eop;
  } half_t;

  bit half_logging = 0;
  half_t half_log[$];

  function automatic void spill_take(longint cycle);
    spill_beats++;
    if (seen_lane_valid == 2'b00)
      fail("spill beat with no valid half");
    if (seen_lane_valid == 2'b11 && seen_port[2:0] == seen_port[5:3])
      fail($sformatf("both halves of a spill beat from port %0d", seen_port[2:0]));
    for (int h = 0; h < 2; h++)
      if (seen_lane_valid[h]) begin
        halves_out++;
        last_half_out = cycle;
        if (half_logging)
          half_log.push_back('{cycle, h, int'(seen_port[3*h +: 3]), seen_sop[h], seen_eop[h]});
        model.spill_half(int'(seen_port[3*h +: 3]), int'(seen_queue[6*h +: 6]), int'(seen_epoch[4*h +: 4]),
                         seen_sop[h], seen_eop[h], seen_abort[h], int'(seen_bytes[7*h +: 7]),
                         seen_data[512*h +: 512], cycle);
      end
  endfunction

  task automatic run_spill_agent();
    bit pin;
    bit taken;
    longint cycle;
    forever begin
      @(posedge clk_qtr_out);
      pin = rst_core_n;
      #(core_drive);
      cycle = core_cycle;
      taken = spill_seen_valid && spill_ready && pin && spill_seen_resets == core_resets;
      if (taken)
        spill_take(cycle);
      if ($realtime >= spill_hold_from && $realtime < spill_hold_to)
        spill_ready = 0;
      else if (spill_random)
        spill_ready = random32() % 4 != 0;
      else
        spill_ready = 1;
      #(core_sample - core_drive);
      if (!rst_core_n) begin
        spill_seen_valid = 0;
        continue;
      end
      if (spill_seen_valid && !taken && spill_seen_resets == core_resets) begin
        if (!spill_valid)
          fail("spill_valid withdrawn before the beat was taken");
        else if (spill_data != seen_data || spill_lane_valid != seen_lane_valid || spill_queue != seen_queue ||
                 spill_port != seen_port || spill_epoch != seen_epoch || spill_sop != seen_sop ||
                 spill_eop != seen_eop || spill_abort != seen_abort || spill_bytes != seen_bytes)
          fail("spill beat changed before it was taken");
      end
      spill_seen_valid = spill_valid;
      spill_seen_resets = core_resets;
      seen_data = spill_data;
      seen_lane_valid = spill_lane_valid;
      seen_queue = spill_queue;
      seen_port = spill_port;
      seen_epoch = spill_epoch;
      seen_sop = spill_sop;
      seen_eop = spill_eop;
      seen_abort = spill_abort;
      seen_bytes = spill_bytes;
    end
  endtask

  // Even share of the spill lanes. In every clk_core cycle the two lanes carry share_lane_rate halves, split
  // evenly between the ports that have halves waiting, with at most one lane's rate to a port and no share
  // passed on from a port that needs less. A half waits from the cycle in which its first byte is taken.
  // Spill traffic is within the spill port's capacity while this share never leaves SHARE_LIMIT halves of
  // one port waiting, and a packet is judged by the most halves left waiting from its start beat to its end
  // beat.
  localparam real SHARE_LIMIT = 2.0;
  real share_lane_rate = 0.5;
  longint share_from = 0;
  real share_left [NUM_PORTS][$];
  bit share_skip [NUM_PORTS][int];

  function automatic void run_share_model(longint from_cycle, longint to_cycle);
    int span = int'(to_cycle - from_cycle);
    int offered [NUM_PORTS][$];
    real waiting [NUM_PORTS];
    real lane = share_lane_rate / 2.0;
    share_from = from_cycle;

    // count the spill halves offered in each cycle
    for (int p = 0; p < NUM_PORTS; p++) begin
      share_left[p].delete();
      waiting[p] = 0.0;
      repeat (span)
        offered[p].push_back(0);
      foreach (half_arrivals[p][i]) begin
        arrival_t arrival = half_arrivals[p][i];
        if (arrival.cycle >= from_cycle && arrival.cycle < to_cycle && model.by_seq[p].exists(arrival.seq) &&
            model.spill_ok[model.by_seq[p][arrival.seq].queue] && !share_skip[p].exists(arrival.seq))
          offered[p][arrival.cycle - from_cycle]++;
      end
    end

    // serve each cycle after its arrivals
    for (int c = 0; c < span; c++) begin
      int ports = 0;
      real share;
      for (int p = 0; p < NUM_PORTS; p++) begin
        waiting[p] += offered[p][c];
        ports += waiting[p] > 0.0;
      end
      share = ports > 0 ? share_lane_rate / ports : 0.0;
      if (share > lane)
        share = lane;
      for (int p = 0; p < NUM_PORTS; p++) begin
        waiting[p] = waiting[p] > share + 1.0e-9 ? waiting[p] - share : 0.0;
        share_left[p].push_back(waiting[p]);
      end
    end
  endfunction

  function automatic real share_most(int port, longint first, longint last);
    real most = 0.0;
    for (longint c = first < share_from ? share_from : first; c <= last; c++) begin
      if (c - share_from >= share_left[port].size())
        break;
      if (share_left[port][c - share_from] > most)
        most = share_left[port][c - share_from];
    end
    return most;
  endfunction

  function automatic real share_of(qbm_packet packet);
    return share_most(packet.port, packet.start_cycle, packet.closed ? packet.end_cycle : packet.start_cycle);
  endfunction

  function automatic void start_share_log();
    for (int p = 0; p < NUM_PORTS; p++) begin
      half_arrivals[p].delete();
      share_skip[p].delete();
    end
    share_logging = 1;
  endfunction

  // Pass-through: the value driven for edge t must be on thru_out for edge t + 2.
  longint thru_checks = 0;
  int thru_faults = 0;

  task automatic run_thru_agent();
    logic [319:0] sent[$];
    logic [319:0] value;
    forever begin
      @(posedge clk_thru);
      #(THRU_DRIVE);
      for (int i = 0; i < 10; i++)
        value[32*i +: 32] = random32();
      thru_in = value;
      sent.push_back(value);
      if (sent.size() > 3)
        void'(sent.pop_front());
      #(THRU_SAMPLE - THRU_DRIVE);
      if (sent.size() == 3) begin
        thru_checks++;
        if (thru_out !== sent[0]) begin
          thru_faults++;
          if (thru_faults <= 4)
            fail("thru_out is not thru_in of two clk_thru cycles before");
        end
      end
    end
  endtask

  // Test pins. The flow times scan_en and test_mode with a multicycle of 7 clk_core periods on the
  // grounds that they change only at the shift rate and stay at 0 in functional mode, so every run
  // must hold both at 0 from power-up to the end.
  int test_pin_changes = 0;

  always @(scan_en or test_mode) begin
    if ($realtime > 0)
      test_pin_changes++;
    if (scan_en !== 1'b0)
      fail($sformatf("scan_en changed to %b in functional mode", scan_en));
    if (test_mode !== 1'b0)
      fail($sformatf("test_mode changed to %b in functional mode", test_mode));
  end

  // Drive the test pins from a file of changes (clk_core cycle, pin, value), which only the check
  // of this monitor uses.
  task automatic run_test_pin_file(string path);
    int file = $fopen(path, "r");
    string line;
    string pin;
    int cycle;
    int value;
    if (file == 0) begin
      fail($sformatf("cannot read test pin changes from %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %s %d", cycle, pin, value) != 3 || !(pin == "scan_en" || pin == "test_mode")) begin
        fail($sformatf("unparsed line in %s: %s", path, line));
        break;
      end
      // take at least one edge a line, so that two changes never share a time step
      do begin
        @(posedge clk_core);
        #(core_drive);
      end while (core_cycle < cycle);
      note($sformatf("%s set to %0d from %s", pin, value, path));
      if (pin == "scan_en")
        scan_en = value[0];
      else
        test_mode = value[0];
    end
    $fclose(file);
  endtask

  // APB master
  bit apb_busy = 0;
  realtime apb_free_at = -1.0;
  bit apb_setup_now = 0;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output int waits,
                            output realtime access_start);
    bit ready;
    bit pin;
    logic [31:0] data;
    bit error;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;

    // Start the setup phase at once when the previous transfer ended at this edge, or when pclk is
    // stopped and the setup phase must already be on the bus as it restarts.
    if ($realtime != apb_free_at && !apb_setup_now) begin
      @(posedge pclk);
      #(PCLK_DRIVE);
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(PCLK_DRIVE);
    apb_penable = 1;
    access_start = $realtime - PCLK_DRIVE;
    waits = 0;
    forever begin
      #(PCLK_SAMPLE - PCLK_DRIVE);
      ready = apb_pready;
      data = apb_prdata;
      error = apb_pslverr;
      if (!rst_apb_n && ready)
        fail("apb_pready high while rst_apb_n is low");
      @(posedge pclk);
      pin = rst_apb_n;
      #(PCLK_DRIVE);
      if (ready && pin)
        break;
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to %h never completes", addr));
        break;
      end
    end
    rdata = data;
    slverr = error;
    apb_psel = 0;
    apb_penable = 0;
    apb_busy = 0;
    apb_free_at = $realtime;
  endtask

  function automatic bit apb_reset_near(realtime from_time);
    return apb_release_time + 3 * PCLK_PERIOD >= from_time - PCLK_PERIOD;
  endfunction

  // Settings and constants complete in the first cycle of the access phase.
  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    bit error;
    int waits;
    realtime start;
    apb_access(1, addr, value, data, error, waits, start);
    if (error)
      fail($sformatf("write of %h to %h ended with pslverr", value, addr));
    if (waits != 0 && !apb_reset_near(start))
      fail($sformatf("settings write to %h took %0d wait states", addr, waits));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    bit error;
    int waits;
    realtime start;
    apb_access(0, addr, 0, value, error, waits, start);
    if (error)
      fail($sformatf("read of %h ended with pslverr", addr));
    if (waits != 0 && !apb_reset_near(start))
      fail($sformatf("settings read of %h took %0d wait states", addr, waits));
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
  endtask

  task automatic expect_slverr(bit write, logic [11:0] addr);
    logic [31:0] data;
    bit error;
    int waits;
    realtime start;
    apb_access(write, addr, 32'hFFFF_FFFF, data, error, waits, start);
    if (!error)
      fail($sformatf("%s of %h ended without pslverr", write ? "write" : "read", addr));
    if (data !== 0)
      fail($sformatf("%s of %h with pslverr returned prdata %h", write ? "write" : "read", addr, data));
  endtask

  // Core reads wait for a handshake. They may fail only if they overlap a core reset and its settling.
  task automatic core_read(logic [11:0] addr, output logic [31:0] value, output bit ok);
    bit error;
    int waits;
    realtime start;
    realtime finish;
    bit excused;
    apb_access(0, addr, 0, value, error, waits, start);
    finish = $realtime;
    excused = finish >= core_assert_time && start <= core_read_ok_after;
    ok = !error;
    if (error && value !== 0)
      fail($sformatf("core read of %h with pslverr returned prdata %h", addr, value));
    if (error && !excused)
      fail($sformatf("core read of %h ended with pslverr while the core was running", addr));
    if (waits > 66 && !apb_reset_near(finish))
      fail($sformatf("core read of %h took %0d wait states", addr, waits));
  endtask

  task automatic core_value(logic [11:0] addr, output logic [31:0] value);
    bit ok;
    core_read(addr, value, ok);
    if (!ok)
      value = 0;
  endtask

  // Resets. Edges of the pins are kept clear of the agents' drive and sample points.
  task automatic assert_core_reset();
    rst_core_n = 0;
    core_resets++;
    core_up = 0;
    core_assert_cycle = core_cycle;
    core_assert_time = $realtime;
    core_read_ok_after = 1.0e12;
    awaiting_restart = 1;
    awaiting_release = 1;
    release_late_reported = 0;
    model.core_reset();
    outstanding.delete();
    plan_queue.delete();
    plan_cycle.delete();
    response_open = 0;
    spill_seen_valid = 0;
    request_ready_seen = 0;
    deq_req_valid = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      ready_seen[p] = 0;
    #0.001;
    if (port_ready != '0 || deq_req_ready || deq_valid || spill_valid)
      fail("ready, deq_valid or spill_valid did not fall with rst_core_n");
  endtask

  task automatic release_core_reset();
    rst_core_n = 1;
    core_rise_cycle = core_cycle;
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_valid[p] = 0;
      source_restart[p] = 1;
    end
  endtask

  // Hold rst_core_n low for a whole number of clk_core periods from a point inside a cycle.
  task automatic core_reset_pulse(int cycles, real fraction);
    @(posedge clk_core);
    #(period_ns * fraction);
    assert_core_reset();
    repeat (cycles)
      @(posedge clk_core);
    #(period_ns * fraction - 0.001);
    release_core_reset();
  endtask

  task automatic apb_reset_pulse(int cycles, realtime offset);
    @(posedge pclk);
    #(offset);
    rst_apb_n = 0;
    repeat (cycles)
      @(posedge pclk);
    #(offset);
    rst_apb_n = 1;
    apb_release_time = $realtime;
  endtask

  function automatic real random_fraction();
    return 0.35 + 0.6 * (random32() % 1000) / 1000.0;
  endfunction

  // The latest time at or before t that lies 35% to 95% into a clk_core cycle, as random_fraction gives, so
  // that a reset pin edge placed there stays clear of the agents' drive and sample points.
  function automatic realtime clear_of_core_edges(realtime t);
    real phase = (t - core_edge_time) / period_ns;
    phase -= $floor(phase);
    if (phase < 0.35)
      return t - (phase + 0.05) * period_ns;
    if (phase > 0.95)
      return t - (phase - 0.95) * period_ns;
    return t;
  endfunction

  // The first pclk rising edge at or after t
  function automatic realtime next_pclk_edge(realtime t);
    return pclk_rise_time + PCLK_PERIOD * $ceil((t - pclk_rise_time) / PCLK_PERIOD);
  endfunction

  // Test steps act after the agents have handled the edge.
  task automatic tick();
    @(posedge clk_core);
    #(core_sample + 0.005);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      tick();
  endtask

  task automatic wait_release(int limit);
    for (int i = 0; i < limit; i++) begin
      if (core_up)
        return;
      tick();
    end
    fail("the core did not leave reset");
  endtask

  task automatic wait_sources(int limit);
    for (int i = 0; i < limit; i++) begin
      if (sources_idle())
        return;
      tick();
    end
    fail("sources did not finish their packets");
    stop_streams();
    for (int p = 0; p < NUM_PORTS; p++)
      jobs[p].delete();
  endtask

  task automatic wait_start(int port, int started, int limit);
    for (int i = 0; i < limit; i++) begin
      if (starts_taken[port] > started)
        return;
      tick();
    end
    fail($sformatf("port %0d did not start its packet", port));
  endtask

  task automatic wait_responses(int limit);
    for (int i = 0; i < limit; i++) begin
      if (plan_queue.size() == 0 && outstanding.size() == 0 && !deq_req_valid)
        return;
      tick();
    end
    fail($sformatf("dequeue responses did not all arrive (%0d planned, %0d outstanding, request valid %0d)",
                   plan_queue.size(), outstanding.size(), deq_req_valid));
  endtask

  function automatic void egress(int queues[$]);
    egress_list = queues;
    egress_next = 0;
    egress_stream = queues.size() > 0;
  endfunction

  function automatic void egress_pause();
    egress_stream = 0;
  endfunction

  function automatic void spill_allow(int queues[$]);
    foreach (queues[i])
      model.spill_ok[queues[i]] = 1;
  endfunction

  function automatic void fate_of(int queues[$], longint from_cycle, int kind);
    foreach (queues[i])
      model.set_fate(queues[i], from_cycle, kind);
  endfunction

  function automatic int queue_list(int first, int count, int step, ref int list[$]);
    list.delete();
    for (int i = 0; i < count; i++)
      list.push_back(first + i * step);
    return count;
  endfunction

  // Power-up: both resets from time zero, then the first release edge.
  // The design's own assertions stay off until the reset has acted, since a
  // two-state start leaves its reset copies at random values.
  task automatic power_up();
    $assertoff(0);
    awaiting_restart = 1;
    awaiting_release = 1;
    core_assert_cycle = 0;
    core_assert_time = 0;
    repeat (3)
      @(posedge pclk);
    #(PCLK_PERIOD * 0.6);
    rst_apb_n = 1;
    apb_release_time = $realtime;
    wait_cycles(4);
    #(period_ns * 0.6);
    release_core_reset();
    wait_release(200);
    if (!core_up) begin
      fail("the design never raised its readies after reset");
      finish_run();
    end
    $asserton(0);
    note($sformatf("out of reset at cycle %0d, release edge %0d cycles after rst_core_n rose", release_cycle,
                   release_cycle - core_rise_cycle));
  endtask

  // Queue status and free count
  task automatic queue_status(int queue, output int occupancy, output int state, output int epoch);
    logic [31:0] value;
    core_value(reg_queue_status(queue), value);
    occupancy = value[8:0];
    state = value[11:10];
    epoch = value[15:12];
  endtask

  task automatic wait_state(int queue, int state, int limit);
    int occupancy;
    int now_state;
    int epoch;
    longint deadline = core_cycle + limit;
    while (core_cycle < deadline) begin
      queue_status(queue, occupancy, now_state, epoch);
      if (now_state == state)
        return;
      wait_cycles(40);
    end
    fail($sformatf("queue %0d did not reach state %0d (occupancy %0d, state %0d)", queue, state, occupancy, now_state));
  endtask

  task automatic read_free_count(output int free);
    logic [31:0] value;
    core_value(REG_FREE_COUNT, value);
    free = value[9:0];
  endtask

  // Poll QUEUE_STATUS of one queue so that the model knows when its switch waited. A read returns the
  // state of the queue's latest visit, taken about 30 cycles before the read ends.
  bit status_watch_on = 0;
  bit status_watch_busy = 0;

  task automatic watch_status(int queue);
    logic [31:0] value;
    bit ok;
    status_watch_busy = 1;
    while (status_watch_on) begin
      // leave the bus free for a pclk cycle, so that other accesses of the test get their turn
      @(posedge pclk);
      @(posedge pclk);
      if (!status_watch_on)
        break;
      core_read(reg_queue_status(queue), value, ok);
      if (ok)
        model.status_sample(queue, core_cycle - 30, value[11:10], value[15:12], value[16]);
    end
    status_watch_busy = 0;
  endtask

  task automatic start_status_watch(int queue);
    status_watch_on = 1;
    fork
      watch_status(queue);
    join_none
  endtask

  task automatic stop_status_watch();
    status_watch_on = 0;
    while (status_watch_busy)
      tick();
  endtask

  // Drain: stop the sources, request the queues in use until three passes bring no data, then make one
  // pass over every queue.
  task automatic drain(int limit);
    int used_queues[$];
    int all_queues[$];
    longint quiet_from;
    spill_random = 0;
    spill_hold_to = -1;
    stop_streams();
    wait_sources(20000);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      all_queues.push_back(q);
      for (int p = 0; p < NUM_PORTS; p++)
        if (model.used(p, q)) begin
          used_queues.push_back(q);
          break;
        end
    end
    if (used_queues.size() == 0)
      used_queues.push_back(0);
    egress(used_queues);
    quiet_from = core_cycle;
    for (int i = 0; i < limit; i++) begin
      longint busy = last_cell_cycle > last_half_out ? last_cell_cycle : last_half_out;
      if (last_beat_cycle > busy)
        busy = last_beat_cycle;
      if (core_cycle > busy + 3 * used_queues.size() + 64 && core_cycle > quiet_from + 64)
        break;
      tick();
      if (i == limit - 1)
        fail("the design did not drain");
    end
    egress_pause();
    wait_responses(200);
    foreach (all_queues[i])
      plan(all_queues[i], core_cycle + 2 + i);
    wait_responses(400);
  endtask

  int last_free_aborts = 0;
  int last_truncations = 0;

  // Counters after a drain: every packet taken at a port is accounted for once, and every cell is free.
  // Core reads are slow, so a counter is read only where the model expects a count or a check needs it.
  task automatic check_counters();
    int drop_packets [NUM_PORTS][NUM_QUEUES];
    bit drop_read [NUM_PORTS][NUM_QUEUES];
    longint drop_bytes [NUM_PORTS];
    int protocol [NUM_PORTS];
    int truncations [NUM_PORTS];
    int free_aborts [NUM_PORTS];
    logic [31:0] value;
    int free;
    int reads = 0;
    bit high_checked = 0;
    bit spill_used = 0;
    int total_drops = 0;
    int total_truncations = 0;
    int total_free_aborts = 0;
    for (int q = 0; q < NUM_QUEUES; q++)
      if (model.spill_ok[q])
        spill_used = 1;
    note("reading counters");
    for (int p = 0; p < NUM_PORTS; p++) begin
      bit lossy = 0;
      drop_bytes[p] = 0;
      protocol[p] = 0;
      truncations[p] = 0;
      free_aborts[p] = 0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        drop_read[p][q] = 1;
        drop_packets[p][q] = 0;
        if (model.missing(p, q) > 0) begin
          lossy = 1;
          core_value(reg_drop_packets(p, q), value);
          reads++;
          drop_packets[p][q] = value;
          total_drops += value;
        end
      end

      // A port that took no beat since the last core reset has nothing to count.
      if (model.beats_taken[p] == 0)
        continue;
      core_value(reg_port(p, 'h08), value);
      protocol[p] = value;
      core_value(reg_port(p, 'h10), value);
      free_aborts[p] = value;
      reads += 2;
      if (spill_used) begin
        core_value(reg_port(p, 'h0C), value);
        truncations[p] = value;
        reads++;
      end
      if (lossy) begin
        core_value(reg_port(p, 'h00), value);
        drop_bytes[p] = value;
        reads++;
        if (!high_checked) begin
          high_checked = 1;
          core_value(reg_port(p, 'h04), value);
          reads++;
          if (value != 0)
            fail($sformatf("DROP_BYTES_HI of port %0d reads %h", p, value));
        end
      end
      total_truncations += truncations[p];
      total_free_aborts += free_aborts[p];
    end
    model.check_counters(drop_packets, drop_read, drop_bytes, protocol, truncations, free_aborts);
    model.check_epochs();
    if (model.switch_drops > 0)
      note($sformatf("%0d packets dropped while a switch waited, %0d switches made, %0d waits withdrawn or open (%0d between polls)",
                     model.switch_drops, model.switch_waits, model.withdrawn_waits, model.unseen_waits));
    read_free_count(free);
    if (free < NUM_CELLS - NUM_PORTS || free > NUM_CELLS)
      fail($sformatf("FREE_COUNT reads %0d after the drain", free));
    note($sformatf("counters (%0d reads): %0d drops, %0d free aborts, %0d spill truncations, FREE_COUNT %0d",
                   reads + 1, total_drops, total_free_aborts, total_truncations, free));
    last_free_aborts = total_free_aborts;
    last_truncations = total_truncations;
  endtask

  task automatic finish_run();
    int total;
    stop_streams();
    total = errors + model.errors;
    note($sformatf("%0d packets out, %0d cells and %0d empty beats dequeued, %0d spill halves, %0d thru checks",
                   model.packets_done, cells_out, empties_out, halves_out, thru_checks));
    note($sformatf("%0d idle requests, worst first-beat latency %0d cycles", idle_requests, worst_latency));
    for (int p = 0; p < NUM_PORTS; p++)
      if (ready_low[p] > 0)
        note($sformatf("port%0d_ready was low in %0d watched clk_half cycles", p, ready_low[p]));
    if (request_ready_low > 0)
      note($sformatf("deq_req_ready was low in %0d watched cycles", request_ready_low));
    if (scan_en !== 1'b0 || test_mode !== 1'b0)
      fail("test pins not at 0 at the end of the run");
    note($sformatf("test pins at 0 since power-up, %0d changes", test_pin_changes));
    $display("FIGURE cycles %0d", core_cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d bench errors, %0d model errors)", errors, model.errors);
    $finish;

    // Hold the calling thread, which may be inside another step, until the simulation stops.
    @(posedge clk_core);
  endtask

  task automatic run_watchdog();
    #(time_limit);
    fail($sformatf("watchdog: run %s did not end within %0t", test_name, time_limit));
    $display("BENCH FAIL (watchdog)");
    $finish;
  endtask

  // Run: workload
  task automatic run_workload();
    int queues[$] = '{1, 2, 3, 4};
    int mixed[$] = '{64, 1500, 300, 9216, 576, 2048, 72, 1518};
    int free = NUM_CELLS;
    int refilled;
    longint enqueued;
    real figure;
    note("BUF_LOW 0 and every floor above the buffer size, so admission drops nothing");
    reg_write(REG_BUF_LOW, 0);
    for (int c = 0; c < 8; c++) begin
      reg_write(reg_drop_floor(c), 16'h0200);
      reg_write(reg_spill_floor(c), 16'h0200);
    end
    wait_cycles(settings_grace);

    // Once the buffer is full the top discards what it cannot store, so any packet may be lost.
    fate_of(queues, 0, FATE_ANY);
    egress_pause();
    for (int p = 0; p < NUM_PORTS; p++) begin
      int rotated[$];
      for (int i = 0; i < 4; i++)
        rotated.push_back(queues[(p + i) % 4]);
      stream(p, rotated, '{64}, 0.0);
    end

    // Fill with the egress paused, because a dequeue every cycle keeps pace with the appends.
    note("filling the buffer with 64-byte packets from eight ports, egress paused");
    for (int i = 0; i < 40 && free >= 8; i++)
      read_free_count(free);
    if (free >= 8)
      fail($sformatf("buffer never filled (FREE_COUNT %0d)", free));
    note("buffer full, a dequeue request every cycle");
    egress(queues);
    wait_cycles(64);
    window_from = core_cycle + 4;
    window_to = window_from + 4096;
    note($sformatf("counting cells over cycles %0d to %0d", window_from, window_to - 1));
    wait_cycles(4);
    request_ready_watch = 1;
    wait_cycles(4096);
    request_ready_watch = 0;
    read_free_count(free);
    note($sformatf("FREE_COUNT %0d at the end of the window", free));

    note("multi-cell packets into the same queues");
    for (int p = 0; p < NUM_PORTS; p++)
      stream(p, stream_queues[p], mixed, 0.0);
    wait_cycles(1200);
    stop_streams();
    drain(40000);
    check_counters();

    enqueued = model.cells_ended_between(window_from, window_to);
    note($sformatf("window: %0d cells enqueued, %0d cells dequeued", enqueued, window_cells));
    figure = (enqueued < window_cells ? enqueued : window_cells) / 4096.0;
    $display("FIGURE cells_per_cycle %0.4f", figure);

    // After the drain the free ids sit mostly in the FIFO's memory, so this fill reads all of it back.
    plug_class5_spill();
    note("the whole free list again: ten 9,216-byte packets with the egress paused");
    read_free_count(free);
    fate_of(queues, core_cycle, FATE_KEEP);
    for (int i = 0; i < 10; i++)
      send(i % NUM_PORTS, queues[i % 4], 9216);
    wait_sources(6000);
    wait_cycles(300);
    read_free_count(refilled);
    note($sformatf("FREE_COUNT %0d before and %0d after storing 360 cells", free, refilled));
    if (free - refilled != 360)
      fail($sformatf("FREE_COUNT fell by %0d while 360 cells were stored", free - refilled));
    spill_past_full_banks();
    drain(20000);
    check_counters();
    check_spill_past_full_banks();
  endtask

  // Spill traffic while every bank address holds a word of a stored cell. Each address of a bank holds
  // one word of one cell, so a spill word written to a bank, or a stored word written to another cell's
  // address, overwrites a word that the drain then reads back and the model compares.
  int class5[$] = '{5, 13, 21, 29, 37, 45, 53, 61};
  longint full_spill_from = -1;

  task automatic plug_class5_spill();
    note("class 5 spills from one cell, and each of its queues takes one cell");
    reg_write(REG_SPILL_LOW, 32'hFF);
    reg_write(reg_spill_floor(5), 0);
    wait_cycles(settings_grace);
    spill_allow(class5);
    fate_of(class5, core_cycle, FATE_ANY);
    foreach (class5[i])
      send(i, class5[i], 64);
    wait_sources(400);
    wait_state(5, STATE_SPILL, 3 * SWEEP_CYCLES + 200);
    wait_state(61, STATE_SPILL, 3 * SWEEP_CYCLES + 200);
  endtask

  // Three packets a port, spaced so that fewer than SPILL_LOW.open_limit are open at once. A port holds
  // one lane for a whole cell, and a lane carries no more than the port's own rate, so a spill_ready
  // that falls at random backs the lanes up and truncates the longer packets, as the interface allows.
  task automatic spill_past_full_banks();
    int lengths[$] = '{1500, 257, 72};
    note("bank field full: every port spills 1,500, 257 and 72 bytes into class 5, spill_ready at random");
    full_spill_from = core_cycle;
    fate_of(class5, full_spill_from, FATE_OFFCHIP);
    spill_random = 1;
    foreach (lengths[i])
      for (int p = 0; p < NUM_PORTS; p++) begin
        job_t job = make_job(class5[(p + i) % 8], lengths[i]);
        job.not_before = full_spill_from + 120 * (NUM_PORTS * i + p);
        jobs[p].push_back(job);
      end
    wait_sources(6000);
    wait_cycles(200);
    spill_random = 0;
    fate_of(class5, core_cycle, FATE_ANY);
  endtask

  function automatic void check_spill_past_full_banks();
    int spilled [NUM_PORTS];
    int truncated = 0;
    string counts = "";
    for (int p = 0; p < NUM_PORTS; p++) begin
      spilled[p] = 0;
      foreach (model.packets[p][i])
        if (model.packets[p][i].start_cycle >= full_spill_from && model.packets[p][i].seen &&
            model.packets[p][i].path == PATH_SPILL) begin
          spilled[p]++;
          truncated += model.packets[p][i].aborted;
        end
      counts = {counts, $sformatf(" %0d", spilled[p])};
      if (spilled[p] != 3)
        fail($sformatf("bank field full: port %0d spilled %0d of its 3 packets", p, spilled[p]));
    end
    note($sformatf("bank field full: spilled packets by port:%s, %0d of them truncated, every stored cell read back",
                   counts, truncated));
  endfunction

  // Run: port_gbps
  // Back-to-back one-beat packets of 4 to 32 bytes ask for a cell append on every port every clk_half
  // cycle, four times what one append a cycle gives eight ports, so the top holds each port's credits and
  // its buffer fills until portP_ready falls. The write pointer of a full buffer wraps onto the oldest
  // beat, an end beat whose byte count must hold until it is read, and the lengths are chosen so that the
  // newest beat's count differs from it. The model checks the bytes of every packet that the egress takes.
  int one_beat_lengths[$] = '{5, 32, 12, 27, 4, 19, 8, 31, 16, 23, 7, 17, 30};

  task automatic full_buffer_case();
    int queues[$];
    longint fell_before [NUM_PORTS];
    longint from_cycle = core_cycle;
    string counts = "";
    void'(queue_list(16, NUM_PORTS, 1, queues));
    fate_of(queues, core_cycle, FATE_ANY);
    egress(queues);
    note("back-to-back one-beat packets of 4 to 32 bytes from every port into queues 16 to 23, so the port buffers fill");
    for (int p = 0; p < NUM_PORTS; p++) begin
      fell_before[p] = ready_fell[p];
      stream(p, '{queues[p]}, one_beat_lengths, 0.0);
    end
    wait_cycles(1500);
    stop_streams();
    wait_sources(2000);
    wait_cycles(200);

    // Most packets must be stored, so that their bytes are checked, and not dropped at admission.
    for (int p = 0; p < NUM_PORTS; p++) begin
      longint fell = ready_fell[p] - fell_before[p];
      int sent = 0;
      int out = 0;
      foreach (model.packets[p][i])
        if (model.packets[p][i].start_cycle >= from_cycle) begin
          sent++;
          out += model.packets[p][i].seen;
        end
      if (fell == 0)
        fail($sformatf("full port buffers: port%0d_ready never fell under one-beat packets", p));
      if (2 * out < sent)
        fail($sformatf("full port buffers: only %0d of port %0d's %0d packets came out", out, p, sent));
      counts = {counts, $sformatf(" %0d/%0d/%0d", sent, out, fell)};
    end
    note($sformatf("full port buffers: packets sent, packets out and clk_half cycles with ready low by port:%s",
                   counts));
  endtask

  task automatic run_port_gbps();
    int queues[$];
    real slowest = 1.0e9;
    int slowest_port = 0;
    note("DROP_FLOOR 32 on every class, so each port's excess is dropped");
    for (int c = 0; c < 8; c++)
      reg_write(reg_drop_floor(c), 32);
    wait_cycles(settings_grace);
    void'(queue_list(8, NUM_PORTS, 1, queues));
    fate_of(queues, 0, FATE_ANY);
    egress(queues);
    for (int p = 0; p < NUM_PORTS; p++)
      stream(p, '{8 + p}, '{72}, 0.0);
    wait_cycles(600);
    window_from = core_cycle + 4;
    window_to = window_from + 2048;
    note($sformatf("back-to-back 72-byte packets, counting beats over cycles %0d to %0d", window_from,
                   window_to - 1));
    wait_cycles(2060);
    for (int p = 0; p < NUM_PORTS; p++) begin
      real rate = window_bits[p] / (2048 * period_ns);
      note($sformatf("port %0d: %0.2f Gb/s", p, rate));
      if (rate < slowest) begin
        slowest = rate;
        slowest_port = p;
      end
    end
    $display("FIGURE port_gbps %0.2f", slowest);
    note($sformatf("slowest port %0d", slowest_port));
    stop_streams();
    full_buffer_case();
    drain(20000);
    check_counters();
  endtask

  // Run: hazards
  int append_latency = 0;

  task automatic calibrate_append(int port, int queue);
    job_t job = make_job(queue, 64);
    int started = starts_taken[port];
    longint start;
    job.align_qtr = 1;
    jobs[port].push_back(job);
    wait_start(port, started, 400);
    start = last_start_cycle[port];
    responses.delete();
    log_responses = 1;
    for (int k = 2; k < 120; k++)
      plan(queue, start + k);
    wait_responses(400);
    log_responses = 0;
    append_latency = 0;
    foreach (responses[i]) begin
      if (responses[i].request != start + 2 + i)
        fail($sformatf("polling request %0d taken at %0d, planned for %0d", i, responses[i].request, start + 2 + i));
      if (!responses[i].empty && append_latency == 0)
        append_latency = int'(responses[i].request - start);
    end
    if (append_latency == 0)
      fail("calibration packet never came out");
    note($sformatf("a one-cell packet is first seen by the request %0d cycles after its start beat", append_latency));
  endtask

  // Pops around the append of C: the queue holds `preload` cells of port 1 and the first pop is
  // requested `offset` cycles from the first request that can see C.
  int hazard_second_pop_hits = 0;
  int hazard_second_pop_misses = 0;

  task automatic hazard_case(string label, int queue, int preload, int pops, int offset, bit two_ports);
    job_t job = make_job(queue, 64);
    int started = starts_taken[0];
    int expected = preload + 1 + (two_ports ? 1 : 0);
    int found = 0;
    longint start;
    string outcome = "";
    for (int i = 0; i < preload; i++)
      send(1, queue, 64);
    wait_sources(400);
    wait_cycles(append_latency + 40);
    job.align_qtr = 1;
    jobs[0].push_back(job);
    if (two_ports)
      jobs[2].push_back(job);
    wait_start(0, started, 400);
    start = last_start_cycle[0];
    responses.delete();
    log_responses = 1;
    for (int i = 0; i < pops; i++)
      plan(queue, start + append_latency + offset + i);
    for (int i = 0; i <= expected; i++)
      plan(queue, start + append_latency + 40 + 2 * i);
    wait_responses(400);
    log_responses = 0;
    foreach (responses[i]) begin
      outcome = {outcome, responses[i].empty ? " -" : $sformatf(" %0d.%0d", responses[i].port, responses[i].seq)};
      if (!responses[i].empty)
        found++;
    end
    note($sformatf("%s offset %0d:%s", label, offset, outcome));
    if (found != expected)
      fail($sformatf("%s offset %0d: %0d cells out, %0d sent", label, offset, found, expected));
    if (responses.size() > 0 && !responses[responses.size() - 1].empty)
      fail($sformatf("%s offset %0d: queue not empty after its cells", label, offset));
    for (int i = 0; i < pops && i < responses.size(); i++)
      if (responses[i].request != start + append_latency + offset + i)
        fail($sformatf("%s offset %0d: pop %0d taken at %0d, planned %0d", label, offset, i, responses[i].request,
                       start + append_latency + offset + i));
    if (preload > 0 && responses.size() > 0 && responses[0].port != 1)
      fail($sformatf("%s offset %0d: first pop did not return the head cell", label, offset));
    // With the queue empty, a pop sees C exactly from the calibrated cycle on.
    if (preload == 0 && pops == 1 && responses.size() > 0 && responses[0].empty != (offset < 0))
      fail($sformatf("%s offset %0d: pop %s", label, offset, offset < 0 ? "saw the packet before its append" :
                     "missed an appended packet"));
    if (preload == 1 && pops == 2 && !two_ports && responses.size() > 1) begin
      if (responses[1].empty)
        hazard_second_pop_misses++;
      else
        hazard_second_pop_hits++;
    end
  endtask

  task automatic run_hazards();
    int queue = 5;
    note("pops of queues that never held a cell");
    responses.delete();
    log_responses = 1;
    plan(0, core_cycle + 3);
    plan(5, core_cycle + 20);
    plan(63, core_cycle + 40);
    wait_responses(200);
    log_responses = 0;
    if (responses.size() != 3 || !responses[0].empty || !responses[1].empty || !responses[2].empty)
      fail("a pop of an empty queue did not return one empty beat");

    calibrate_append(0, queue);
    if (append_latency == 0)
      return;
    model.append_bound = append_latency + 16;
    for (int offset = -2; offset <= 3; offset++) begin
      hazard_case("one cell, one pop", queue, 1, 1, offset, 0);
      hazard_case("one cell, two pops", queue, 1, 2, offset, 0);
      hazard_case("empty queue, one pop", queue, 0, 1, offset, 0);
      hazard_case("two cells, two pops", queue, 2, 2, offset, 0);
    end
    for (int offset = -1; offset <= 1; offset++)
      hazard_case("one cell, two pops, two ports", queue, 1, 2, offset, 1);
    if (hazard_second_pop_hits == 0 || hazard_second_pop_misses == 0)
      fail("the second pop never straddled the append");

    note("a dequeue idle between requests, for the latency bound on data cells");
    for (int i = 0; i < 6; i++)
      send(i % NUM_PORTS, 6 + i % 2, 64 + 150 * i);
    wait_sources(2000);
    wait_cycles(append_latency + 40);
    for (int i = 0; i < 8; i++) begin
      plan(6 + i % 2, core_cycle + 2);
      wait_responses(100);
      wait_cycles(3);
    end
    model.append_bound = 0;
    drain(4000);
    check_counters();
  endtask

  // Run: overlap
  task automatic run_overlap();
    int lengths[NUM_PORTS][$] = '{
      '{9216, 1500, 64}, '{1500, 1518, 257}, '{1518, 512, 1000}, '{2048, 257, 1500},
      '{9216, 64, 513}, '{1000, 1500, 256}, '{257, 2048, 1518}, '{1500, 1000, 64}};
    longint start = core_cycle + 20;
    note("overlapping multi-cell packets from eight ports into queue 9");
    for (int p = 0; p < NUM_PORTS; p++) begin
      rate_gbps[p] = 80.0;
      foreach (lengths[p][i]) begin
        job_t job = make_job(i == 0 ? 9 : 9 + i % 2, lengths[p][i]);
        job.not_before = start;
        jobs[p].push_back(job);
      end
    end
    wait_cycles(300);
    note("egress streams full cells while the ports still write");
    egress('{9, 10});
    wait_sources(4000);

    note("mixed packets into four queues with the egress streaming");
    for (int p = 0; p < NUM_PORTS; p++) begin
      stream_min[p] = 64;
      stream_max[p] = 700;
      stream(p, '{9, 10, 11, 12}, '{}, 60.0);
    end
    egress('{9, 10, 11, 12});
    wait_cycles(1500);

    note("idle requests to an empty queue under port traffic");
    egress_pause();
    for (int i = 0; i < 20; i++) begin
      plan(13, core_cycle + 2);
      wait_responses(100);
      wait_cycles(15);
    end
    stop_streams();
    drain(20000);
    check_counters();
  endtask

  // Run: free_low
  // Packet length while the free list is held at zero. The listed run uses 64 bytes, and one-beat packets
  // (+churn_bytes=16 or 24) pass as well.
  int churn_bytes = 64;

  task automatic run_free_low();
    int queues[$];
    int reuse_queues[$] = '{28, 29};
    int free_before;
    int free_after;
    int cells;
    int total = 0;
    longint burst;
    void'(queue_list(20, NUM_PORTS, 1, queues));
    queues[2] = 31;
    expect_reg(REG_BUF_LOW, 32'h40);
    egress_pause();

    // Spill cells take no cell id, so queue 30 must spill every packet even with no id left.
    note("class 6 spills from one cell, queue 30 takes one cell and switches to spill");
    reg_write(reg_spill_floor(6), 0);
    reg_write(REG_SPILL_LOW, 32'hFF);
    wait_cycles(settings_grace);
    spill_allow('{30});
    send(0, 30, 64);
    wait_sources(400);
    wait_state(30, STATE_SPILL, 3 * SWEEP_CYCLES + 200);
    read_free_count(free_before);
    cells = free_before - 70;
    note($sformatf("FREE_COUNT %0d, storing %0d cells to leave BUF_LOW plus 6", free_before, cells));
    for (int i = 0; cells > 0; i++) begin
      int bytes = cells >= 36 ? 9216 : 256;
      send(i % NUM_PORTS, queues[i % NUM_PORTS], bytes);
      cells -= (bytes + 255) / 256;
    end
    wait_sources(6000);
    wait_cycles(200);
    read_free_count(free_after);
    if (free_after != 70)
      fail($sformatf("FREE_COUNT reads %0d after the fill, expected 70", free_after));
    foreach (queues[i]) begin
      int occupancy;
      int state;
      int epoch;
      queue_status(queues[i], occupancy, state, epoch);
      total += occupancy;
    end
    if (total != free_before - 70)
      fail($sformatf("queues hold %0d cells, %0d were stored", total, free_before - 70));

    // Every port stores several cells of its 9,216-byte packet before the ids run out, so each one
    // appends a packet of many cells with abort.
    note("a 9,216-byte packet and then mixed lengths on every port with the free list short");
    burst = core_cycle + 20;
    fate_of(queues, burst, FATE_ANY);
    ready_watch = 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      job_t job = make_job(queues[p], 9216);
      job.not_before = burst;
      jobs[p].push_back(job);
      for (int i = 0; i < 5; i++)
        send(p, queues[p], 72);
      send(p, queues[p], 1518);
    end
    wait_sources(6000);
    wait_cycles(300);
    read_free_count(free_after);
    note($sformatf("FREE_COUNT %0d after the burst", free_after));
    if (free_after >= 64)
      fail("the burst did not take the free list below BUF_LOW");

    note("BUF_LOW 0, every allocation reuses a cell just freed");
    reg_write(REG_BUF_LOW, 0);
    wait_cycles(settings_grace);
    fate_of(reuse_queues, 0, FATE_ANY);
    egress(queues);
    for (int p = 0; p < NUM_PORTS; p++)
      stream(p, reuse_queues, '{256, 64, 512}, 0.0);
    wait_cycles(1200);
    stop_streams();
    wait_sources(2000);

    // With no id left, cells wait for ids and are cut both inside and between packets, on every port.
    // Spill packets need no id, so all of them must come out. Back-to-back short packets are above
    // line rate, so ready may fall from here on.
    ready_watch = 0;
    note($sformatf("free list held at zero: %0d-byte packets on every port, two cells freed every 12 cycles",
                   churn_bytes));
    egress_pause();
    wait_responses(200);
    for (int p = 0; p < NUM_PORTS; p++)
      stream(p, reuse_queues, '{churn_bytes}, 0.0);
    for (int i = 0; i < 40 && free_after > 0; i++)
      read_free_count(free_after);
    if (free_after > 0)
      fail($sformatf("FREE_COUNT never reached 0 (%0d)", free_after));
    note("free list held at zero: spill packets to queue 30 from every port");
    for (int p = 0; p < NUM_PORTS; p++)
      for (int i = 0; i < 6; i++) begin
        job_t job = make_job(30, i % 2 == 0 ? 64 : 300);
        job.not_before = core_cycle + 25 * p + 200 * i;
        jobs[p].push_back(job);
      end
    for (int i = 0; i < 240; i++)
      plan(i % 2 == 0 ? reuse_queues[0] : reuse_queues[1], core_cycle + 4 + 12 * (i / 2) + i % 2);
    wait_responses(4000);

    // Each port uses up its spare id on an on-chip packet while no id is left, and then spills.
    note("no id and no spare left: every port sends an on-chip packet, then spill packets to queue 30");
    for (int i = 0; i < 40 && free_after > 0; i++)
      read_free_count(free_after);
    stop_streams();
    wait_sources(2000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      send(p, reuse_queues[p % 2], 64);
      send(p, reuse_queues[p % 2], 64);
      send(p, 30, 64);
      send(p, 30, 300);
      wait_sources(1000);
    end
    read_free_count(free_after);
    note($sformatf("FREE_COUNT %0d after the spill packets", free_after));
    if (free_after != 0)
      fail($sformatf("FREE_COUNT reads %0d, so the spill packets did not meet an empty free list", free_after));

    // A one-word packet has ended by the time its waiting cell is cut, so the cut must leave the port's
    // next packet whole. The next packet is a spill packet here, which needs no id. Eight ports of spill
    // packets can reach SPILL_LOW.open_limit, so queue 30 may drop, but every source must finish.
    fate_of('{30}, core_cycle, FATE_ANY);
    for (int round = 0; round < 2; round++) begin
      note($sformatf("free list held at zero: 16-byte on-chip packets between 64-byte spill packets, %s",
                     round == 0 ? "port p at 30 + p Gb/s" : "port p at 37 - p Gb/s"));
      for (int p = 0; p < NUM_PORTS; p++)
        stream(p, '{reuse_queues[p % 2], 30}, '{16, 64}, round == 0 ? 30.0 + p : 37.0 - p);
      for (int i = 0; i < 160; i++)
        plan(reuse_queues[i % 2], core_cycle + 4 + 12 * (i / 2) + i % 2);
      wait_responses(4000);
    end
    stop_streams();
    wait_sources(2000);
    drain(20000);
    check_counters();
    if (last_free_aborts == 0)
      fail("no packet was cut short or discarded for want of a free cell");
    if (model.aborted_of(PATH_ONCHIP) == 0)
      fail("no packet came out with deq_abort");
  endtask

  // Run: spill
  int class1[$] = '{1, 9, 17, 25, 33, 41, 49, 57};

  task automatic plug_spill_queues();
    for (int p = 0; p < NUM_PORTS; p++)
      send(p, class1[p], 64);
    wait_sources(400);
    wait_state(17, STATE_SPILL, 3 * SWEEP_CYCLES + 200);
    wait_state(57, STATE_SPILL, 3 * SWEEP_CYCLES + 200);
  endtask

  // Finding M2: queue 18 spills, port 0's spill packet X waits at a stalled spill port, and the queue's
  // list empties, so it waits to return on-chip. Port 0 then sends P to on-chip queue 19, which is
  // appended while X still waits, and ports 1 to 3 keep sending to queue 18. X is one half long, because
  // a cell that the lanes cannot take whole stays at the head of the port's top buffer and holds P back.
  int stalled_queue = 18;
  int stalled_seq [NUM_PORTS];

  task automatic stalled_spill_case();
    job_t job;
    wait_sources(2000);
    note("M2: class 2 spills from one cell, queue 18 takes one cell and switches to spill");
    reg_write(reg_spill_floor(2), 0);
    wait_cycles(settings_grace);
    spill_allow('{stalled_queue});
    model.set_fate(stalled_queue, core_cycle, FATE_SWITCH);
    send(4, stalled_queue, 64);
    wait_sources(400);
    wait_state(stalled_queue, STATE_SPILL, 3 * SWEEP_CYCLES + 200);

    note("M2: spill_ready low for 2,400 ns, port 0 sends X to queue 18");
    for (int p = 0; p < NUM_PORTS; p++)
      stalled_seq[p] = next_seq[p];
    spill_hold_from = $realtime;
    spill_hold_to = $realtime + 2400.0;
    send(0, stalled_queue, 64);
    wait_sources(400);

    note("M2: queue 18's cell dequeued, so it waits to return on-chip");
    start_status_watch(stalled_queue);
    plan(stalled_queue, core_cycle + 2);
    wait_responses(100);
    reg_write(reg_spill_floor(2), 16'hFFFF);
    wait_cycles(2 * SWEEP_CYCLES + 100);

    note("M2: port 0 sends P to queue 19 on-chip, ports 1 to 3 send to queue 18");
    send(0, 19, 64);
    for (int i = 0; i < 24; i++) begin
      job = make_job(stalled_queue, 64 + 24 * i);
      job.not_before = core_cycle + 150 * i;
      jobs[1 + i % 3].push_back(job);
    end
    wait_sources(5000);
    wait_cycles(200);
    stop_status_watch();
  endtask

  // After the drain: X spilled whole once spill_ready rose, every packet to queue 18 that started
  // before X finished was dropped, some of them after P had been appended, and later ones were kept.
  function automatic void check_stalled_spill();
    qbm_packet stalled;
    qbm_packet onchip;
    int dropped = 0;
    int dropped_late = 0;
    int kept = 0;
    if (!model.by_seq[0].exists(stalled_seq[0]) || !model.by_seq[0].exists(stalled_seq[0] + 1)) begin
      fail("M2: X or P was never sent");
      return;
    end
    stalled = model.by_seq[0][stalled_seq[0]];
    onchip = model.by_seq[0][stalled_seq[0] + 1];
    if (!stalled.seen || stalled.path != PATH_SPILL || stalled.aborted || !stalled.complete) begin
      fail("M2: X did not leave whole on the spill port");
      return;
    end
    if (!onchip.seen || onchip.path != PATH_ONCHIP) begin
      fail("M2: P did not come out on-chip");
      return;
    end
    for (int p = 1; p < 4; p++)
      foreach (model.packets[p][i]) begin
        qbm_packet packet = model.packets[p][i];
        if (packet.queue != stalled_queue || packet.seq < stalled_seq[p])
          continue;
        if (packet.seen && packet.start_cycle <= stalled.finish_cycle)
          fail($sformatf("M2: %s admitted at %0d in epoch %0d, before X finished at %0d", packet.name(),
                         packet.start_cycle, packet.epoch & 15, stalled.finish_cycle));
        if (!packet.seen) begin
          dropped++;
          if (packet.start_cycle > onchip.end_cycle + 64)
            dropped_late++;
        end else
          kept++;
      end
    note($sformatf("M2: X finished at %0d, P ended at %0d, queue 18 kept %0d and dropped %0d, %0d of them after P",
                   stalled.finish_cycle, onchip.end_cycle, kept, dropped, dropped_late));
    if (dropped_late == 0)
      fail("M2: no packet of queue 18 waited out the append of P");
    if (kept == 0)
      fail("M2: queue 18 never returned on-chip after X");
  endfunction

  // Every one of the 64 queues switches to spill and must then spill a packet from each port.
  task automatic every_queue_spills();
    int all_queues[$];
    longint from_cycle;
    int status_epoch [NUM_QUEUES];
    int checked = 0;
    int wrong = 0;
    void'(queue_list(0, NUM_QUEUES, 1, all_queues));
    wait_sources(2000);
    note("every class spills from one cell, and each of the 64 queues takes one cell");
    egress_pause();
    wait_responses(200);
    for (int c = 0; c < 8; c++)
      reg_write(reg_spill_floor(c), 0);
    reg_write(REG_SPILL_LOW, 32'hFF);
    wait_cycles(settings_grace);
    spill_allow(all_queues);
    fate_of(all_queues, core_cycle, FATE_ANY);
    foreach (all_queues[q])
      send(q % NUM_PORTS, q, 64);
    wait_sources(2000);
    wait_cycles(5 * SWEEP_CYCLES);

    // Space the 512 packets so that fewer than SPILL_LOW.open_limit are open at once.
    note("every queue spilling: one packet from each port to each queue");
    fate_of(all_queues, core_cycle, FATE_SPILL);
    from_cycle = core_cycle;
    for (int q = 0; q < NUM_QUEUES; q++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        job_t job = make_job((q + 8 * p) % NUM_QUEUES, 64 + 8 * p);
        job.not_before = from_cycle + 8 * (8 * q + p);
        jobs[p].push_back(job);
      end
    wait_sources(8000);
    wait_cycles(200);

    // No queue switches while every queue spills, so each packet of the phase carries the epoch that
    // QUEUE_STATUS gives its queue, from the port's admission table.
    for (int q = 0; q < NUM_QUEUES; q++) begin
      int occupancy;
      int state;
      queue_status(q, occupancy, state, status_epoch[q]);
    end
    for (int p = 0; p < NUM_PORTS; p++)
      foreach (model.packets[p][i]) begin
        qbm_packet packet = model.packets[p][i];
        if (packet.start_cycle < from_cycle || !packet.seen || packet.path != PATH_SPILL)
          continue;
        checked++;
        if ((packet.epoch & 15) != status_epoch[packet.queue]) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("%s spilled in epoch %0d, QUEUE_STATUS gives epoch %0d", packet.name(),
                           packet.epoch & 15, status_epoch[packet.queue]));
        end
      end
    note($sformatf("every queue spilling: %0d spilled packets checked against the QUEUE_STATUS epoch, %0d wrong",
                   checked, wrong));
    if (checked < NUM_QUEUES * NUM_PORTS / 2)
      fail($sformatf("every queue spilling: only %0d packets spilled", checked));
    fate_of(all_queues, core_cycle, FATE_ANY);
    for (int c = 0; c < 8; c++)
      reg_write(reg_spill_floor(c), 16'hFFFF);
  endtask

  // Stalled spill port. In each round spill_ready stays low for 600 ns while every stall port sends a long
  // spill packet, 72-byte on-chip packets and two short spill packets, all paced at line rate, and one
  // more spill packet follows once spill_ready is back. The top cuts the long packet at the word it set
  // aside. In the first round, where spill_ready falls before any spill word, the short packets reach the
  // top while that word still waits, so they must not come out. The on-chip packets pass the cut packet,
  // ready never falls, and the last packet spills whole. The second round lowers spill_ready only once
  // part of its long packet has gone out, with the lanes oversubscribed, and the short packets may then
  // come out whole, cut or not at all.
  localparam int STALL_PORTS = 4;
  localparam int STALL_FILL = 8;
  localparam int STALL_SPILLS = 4;
  int filler_queues[$] = '{42, 43, 44, 45};
  int stall_lengths[$] = '{1500, 1500};
  int stall_delays[$] = '{0, 60};

  task automatic stall_round(int round);
    for (int p = 0; p < STALL_PORTS; p++) begin
      job_t job = make_job(class1[p], stall_lengths[round]);
      job.not_before = core_cycle + 12 * p;
      jobs[p].push_back(job);
      for (int i = 0; i < 3 * STALL_FILL; i++) begin
        send(p, filler_queues[p], 72);
        if (i == STALL_FILL)
          send(p, class1[p], 200);
        if (i == 2 * STALL_FILL)
          send(p, class1[p], 64);
      end
    end
    wait_cycles(stall_delays[round]);
    spill_hold_from = $realtime;
    spill_hold_to = $realtime + 600.0;
    wait_sources(2000);
    while ($realtime < spill_hold_to)
      tick();

    // one spill packet a port once the words set aside have left, one port at a time
    wait_cycles(150);
    for (int p = 0; p < STALL_PORTS; p++) begin
      job_t job = make_job(class1[p], 300);
      job.not_before = core_cycle + 40 * p;
      jobs[p].push_back(job);
    end
    wait_sources(1000);
    wait_cycles(150);
  endtask

  function automatic string spill_outcome(qbm_packet packet);
    if (!packet.seen)
      return "missing";
    if (packet.aborted)
      return "cut";
    return "whole";
  endfunction

  task automatic stalled_spill_rounds();
    int first_seq [STALL_PORTS];
    int truncations [STALL_PORTS];
    int drops [STALL_PORTS];
    longint from_cycle;
    logic [31:0] value;
    string counts = "";
    int discarded_total = 0;
    int sent;
    int whole;
    int cut;
    int missing;
    note("stalled spill port: SPILL_LOW 0xFF, sources paced at 100 Gb/s, egress drains queues 42 to 45");
    reg_write(REG_SPILL_LOW, 32'hFF);
    wait_cycles(settings_grace);
    egress(filler_queues);
    fate_of(filler_queues, core_cycle, FATE_KEEP);
    for (int p = 0; p < STALL_PORTS; p++) begin
      core_value(reg_port(p, 'h0C), value);
      truncations[p] = value;
      core_value(reg_drop_packets(p, class1[p]), value);
      drops[p] = value;
      first_seq[p] = next_seq[p];
      rate_gbps[p] = 100.0;
      pace_beats[p] = 1;
      pace_credit[p] = 0.0;
    end
    from_cycle = core_cycle;
    ready_watch = 1;
    load_watch_from();
    foreach (stall_lengths[r]) begin
      note($sformatf("stalled spill port: spill_ready low for 600 ns from %0d cycles into a %0d-byte spill packet",
                     stall_delays[r], stall_lengths[r]));
      stall_round(r);
    end
    load_watch_report("stalled spill port");
    ready_watch = 0;
    for (int p = 0; p < STALL_PORTS; p++) begin
      rate_gbps[p] = 0.0;
      pace_beats[p] = 0;
    end

    // each spill packet against its part in the round
    for (int p = 0; p < STALL_PORTS; p++) begin
      int index = 0;
      int lost = 0;
      int cut_here = 0;
      int truncated;
      int dropped;
      foreach (model.packets[p][i]) begin
        qbm_packet packet = model.packets[p][i];
        string outcome;
        string expected;
        int part;
        if (packet.seq < first_seq[p] || packet.queue != class1[p])
          continue;
        part = index % STALL_SPILLS;
        outcome = spill_outcome(packet);
        expected = outcome;
        if (part == 0)
          expected = "cut";
        else if (part == STALL_SPILLS - 1)
          expected = "whole";
        else if (index < STALL_SPILLS)
          expected = "missing";
        if (outcome != expected)
          fail($sformatf("stalled spill port: %s is %s in round %0d, expected %s", packet.name(), outcome,
                         index / STALL_SPILLS, expected));
        lost += !packet.seen;
        cut_here += packet.seen && packet.aborted;
        index++;
      end

      // every cut and every packet discarded at the top counts once, and a drop at admission does not
      core_value(reg_port(p, 'h0C), value);
      truncated = value - truncations[p];
      core_value(reg_drop_packets(p, class1[p]), value);
      dropped = value - drops[p];
      if (truncated != cut_here + lost - dropped)
        fail($sformatf("stalled spill port: port %0d SPILL_TRUNCATIONS +%0d for %0d cut, %0d missing, %0d dropped", p,
                       truncated, cut_here, lost, dropped));
      discarded_total += lost - dropped;
      counts = {counts, $sformatf(" %0d/%0d/%0d", cut_here, lost - dropped, dropped)};
    end
    count_spill_packets(from_cycle, core_cycle, STALL_PORTS, sent, whole, cut, missing);
    note($sformatf("stalled spill port: %0d spill packets, %0d whole; cut, discarded and dropped by port:%s", sent,
                   whole, counts));
    if (discarded_total == 0)
      fail("stalled spill port: no spill packet was discarded whole at the top");
    shed_after_cut_round(0);
    shed_after_cut_round(SHED_PORTS);
    late_packet_after_cut(0, 1, 2);
    reg_write(REG_SPILL_LOW, 32'hD0);
    wait_cycles(settings_grace);
  endtask

  // Shedding after a cut at the top, four ports a round. spill_ready stays low while each port sends a
  // 1,024-byte spill packet back to back with nothing behind it, so the word set aside waits, the port runs
  // out of credit, its buffer fills and the top cuts the packet at that word. Once the rest is discarded
  // the port holds no words at the top and sends a 64-byte spill packet. It reaches the top while the word
  // aside still waits, so it must be discarded whole although the port's buffer is empty again.
  // spill_ready then rises, and a 64-byte spill packet sent after the words aside have left must come out
  // whole.
  localparam int SHED_PORTS = 4;

  task automatic shed_after_cut_round(int first_port);
    int truncations [SHED_PORTS];
    int drops [SHED_PORTS];
    int first_seq [SHED_PORTS];
    logic [31:0] value;
    for (int i = 0; i < SHED_PORTS; i++) begin
      int p = first_port + i;
      core_value(reg_port(p, 'h0C), value);
      truncations[i] = value;
      core_value(reg_drop_packets(p, class1[p]), value);
      drops[i] = value;
      first_seq[i] = next_seq[p];
    end
    note($sformatf("shed after a cut: spill_ready low, ports %0d to %0d send a 1,024-byte spill packet", first_port,
                   first_port + SHED_PORTS - 1));
    spill_hold_from = $realtime;
    spill_hold_to = 1.0e12;
    wait_cycles(8);
    for (int i = 0; i < SHED_PORTS; i++)
      send(first_port + i, class1[first_port + i], 1024);
    wait_sources(1000);
    wait_cycles(100);

    note("shed after a cut: a 64-byte spill packet a port while the words aside wait");
    for (int i = 0; i < SHED_PORTS; i++)
      send(first_port + i, class1[first_port + i], 64);
    wait_sources(400);
    wait_cycles(100);
    spill_hold_to = $realtime;
    wait_cycles(300);

    note("shed after a cut: spill_ready high, a 64-byte spill packet a port after the words aside have left");
    for (int i = 0; i < SHED_PORTS; i++)
      send(first_port + i, class1[first_port + i], 64);
    wait_sources(400);
    wait_cycles(200);

    // the cut at the top, the packet shed behind it and the packet after it, and their counts
    for (int i = 0; i < SHED_PORTS; i++) begin
      int p = first_port + i;
      qbm_packet cut;
      qbm_packet shed;
      qbm_packet after;
      if (!model.by_seq[p].exists(first_seq[i] + 2)) begin
        fail($sformatf("shed after a cut: port %0d did not send its three packets", p));
        continue;
      end
      cut = model.by_seq[p][first_seq[i]];
      shed = model.by_seq[p][first_seq[i] + 1];
      after = model.by_seq[p][first_seq[i] + 2];
      if (!cut.seen || cut.path != PATH_SPILL || !cut.aborted || cut.delivered % 32 != 16)
        fail($sformatf("shed after a cut: %s is %s after %0d bytes, not cut at a word set aside at the top",
                       cut.name(), spill_outcome(cut), cut.delivered));
      if (shed.seen)
        fail($sformatf("shed after a cut: %s reached the top while the word aside waited and came out %s",
                       shed.name(), spill_outcome(shed)));
      if (!after.seen || after.path != PATH_SPILL || after.aborted || !after.complete)
        fail($sformatf("shed after a cut: %s, sent after the word aside had left, is %s", after.name(),
                       spill_outcome(after)));
      core_value(reg_port(p, 'h0C), value);
      if (value - truncations[i] != 2)
        fail($sformatf("shed after a cut: port %0d SPILL_TRUNCATIONS +%0d for a cut and a packet shed whole", p,
                       value - truncations[i]));
      core_value(reg_drop_packets(p, class1[p]), value);
      if (value != drops[i])
        fail($sformatf("shed after a cut: port %0d dropped %0d spill packets at admission", p, value - drops[i]));
    end
  endtask

  // A new packet after the word aside has left. spill_ready is low while the port sends a 64-byte and a
  // 1,024-byte spill packet, and the top cuts the long one at its word aside, and rises until that word has
  // left. The short packet takes a half of the lane first, so the cut lands inside a cell and not at its
  // first word. spill_ready then falls again while two other ports send a 512-byte spill packet each. A lane
  // holds three halves while the spill port is stalled, so neither helper can finish its first cell and both
  // lanes stay owned. The port then sends a 64-byte spill packet, whose first word waits for a lane grant
  // with four words held. It is not behind a word aside of the cut and must come out whole.
  localparam int LATE_HOLD_CYCLES = 150;

  task automatic late_packet_after_cut(int port, int helper_a, int helper_b);
    int queue = class1[port];
    int first_seq = next_seq[port];
    int truncations;
    int drops;
    bit offered;
    int previous = -1;
    longint first_half = -1;
    logic [31:0] value;
    qbm_packet fill;
    qbm_packet cut;
    qbm_packet late;
    core_value(reg_port(port, 'h0C), value);
    truncations = value;
    core_value(reg_drop_packets(port, queue), value);
    drops = value;

    note($sformatf("late packet after a cut: spill_ready low, port %0d sends a 64-byte and a 1,024-byte spill packet",
                   port));
    spill_hold_from = $realtime;
    spill_hold_to = 1.0e12;
    wait_cycles(8);
    send(port, queue, 64);
    send(port, queue, 1024);
    wait_sources(1000);
    wait_cycles(100);
    spill_hold_to = $realtime;
    wait_cycles(300);

    note($sformatf("late packet after a cut: spill_ready low, ports %0d and %0d take both lanes, port %0d sends 64 bytes",
                   helper_a, helper_b, port));
    half_log.delete();
    half_logging = 1;
    spill_hold_from = $realtime;
    spill_hold_to = 1.0e12;
    wait_cycles(8);
    send(helper_a, class1[helper_a], 512);
    send(helper_b, class1[helper_b], 512);
    wait_sources(1000);
    wait_cycles(40);
    send(port, queue, 64);
    wait_sources(400);
    wait_cycles(LATE_HOLD_CYCLES);

    // both helpers on the beat held at the spill port
    offered = spill_valid && spill_lane_valid == 2'b11 &&
              (spill_port == {3'(helper_b), 3'(helper_a)} || spill_port == {3'(helper_a), 3'(helper_b)});
    spill_hold_to = $realtime;
    wait_cycles(300);
    half_logging = 0;

    if (!model.by_seq[port].exists(first_seq + 2)) begin
      fail($sformatf("late packet after a cut: port %0d did not send its three packets", port));
      return;
    end
    fill = model.by_seq[port][first_seq];
    cut = model.by_seq[port][first_seq + 1];
    late = model.by_seq[port][first_seq + 2];
    if (!fill.seen || fill.path != PATH_SPILL || fill.aborted || !fill.complete)
      fail($sformatf("late packet after a cut: %s is %s, not whole", fill.name(), spill_outcome(fill)));
    if (!offered)
      fail($sformatf("late packet after a cut: the stalled beat holds lanes %b of ports %0d and %0d, not both helpers",
                     spill_lane_valid, spill_port[2:0], spill_port[5:3]));
    if (!cut.seen || cut.path != PATH_SPILL || !cut.aborted || !cut.complete)
      fail($sformatf("late packet after a cut: %s is %s, not cut at the top", cut.name(), spill_outcome(cut)));
    else if (cut.delivered % BYTES_PER_CELL == 16)
      fail($sformatf("late packet after a cut: %s was cut at the first word of a cell, not inside one", cut.name()));
    else if (cut.finish_cycle >= late.start_cycle)
      fail($sformatf("late packet after a cut: %s ended at the spill port in cycle %0d, after %s started in cycle %0d",
                     cut.name(), cut.finish_cycle, late.name(), late.start_cycle));

    // the late packet's first half takes a lane from a helper that has ended its cell
    foreach (half_log[i])
      if (half_log[i].port == port && half_log[i].sop) begin
        first_half = half_log[i].cycle;
        for (int j = i - 1; j >= 0 && previous < 0; j--)
          if (half_log[j].lane == half_log[i].lane)
            previous = j;
        if (previous < 0 || half_log[previous].port == port || !half_log[previous].eop)
          fail($sformatf("late packet after a cut: %s took lane %0d without waiting for a helper's cell to end",
                         late.name(), half_log[i].lane));
        break;
      end

    if (!late.seen || late.path != PATH_SPILL || late.aborted || !late.complete || late.delivered != late.bytes)
      fail($sformatf("late packet after a cut: %s, started after the word aside had left, is %s after %0d bytes",
                     late.name(), spill_outcome(late), late.delivered));
    core_value(reg_port(port, 'h0C), value);
    if (value - truncations != 1)
      fail($sformatf("late packet after a cut: port %0d SPILL_TRUNCATIONS +%0d for one cut", port,
                     value - truncations));
    core_value(reg_drop_packets(port, queue), value);
    if (value != drops)
      fail($sformatf("late packet after a cut: port %0d dropped %0d spill packets at admission", port, value - drops));
    note($sformatf("late packet after a cut: %s %s after %0d bytes, %s %s after %0d bytes, first half %0d cycles after its start",
                   cut.name(), spill_outcome(cut), cut.delivered, late.name(), spill_outcome(late), late.delivered,
                   first_half - late.start_cycle));
  endtask

  // Every port bursts long on-chip packets back to back while the egress streams their full cells, so the
  // top takes on-chip words slower than they arrive and the port buffers fill, as the interface allows from
  // 2,048 bytes. Each port follows every long packet with a spill packet of its own, which starts behind the
  // full buffer and is cut there at its newest buffered beat. The top may cut the same packet again at the
  // word it sets aside, and the packet then counts once.
  localparam int BURST_CYCLES = 3000;
  localparam int BURST_BEAT_CUTS = 2;
  int burst_lengths[$] = '{2048, 96, 2080, 256, 2112, 160, 2048, 512, 2144, 64};

  task automatic burst_spill_cuts();
    int queues[$];
    int cycles = BURST_CYCLES;
    longint from_cycle;
    logic [31:0] value;
    int truncations [NUM_PORTS];
    int drops [NUM_PORTS];
    int free = 0;
    string counts = "";
    void'($value$plusargs("burst_cycles=%d", cycles));
    void'(queue_list(0, NUM_PORTS, 8, queues));
    fate_of(queues, core_cycle, FATE_ANY);
    for (int p = 0; p < NUM_PORTS; p++) begin
      core_value(reg_port(p, 'h0C), value);
      truncations[p] = value;
      core_value(reg_drop_packets(p, class1[p]), value);
      drops[p] = value;
    end

    note("spill behind full port buffers: every port bursts 2,048-byte packets into class 0 back to back");
    egress(queues);
    from_cycle = core_cycle;
    for (int p = 0; p < NUM_PORTS; p++) begin
      int port_queues[$];
      foreach (burst_lengths[i])
        port_queues.push_back(i % 2 == 0 ? queues[p] : class1[p]);
      stream(p, port_queues, burst_lengths, 0.0);
    end
    wait_cycles(cycles);
    stop_streams();
    wait_sources(4000);
    for (int p = 0; p < NUM_PORTS; p++)
      rate_gbps[p] = 0.0;

    // empty class 0, and leave the spilling queues their cells
    for (int i = 0; i < 40 && free < NUM_CELLS - 2 * NUM_PORTS; i++)
      read_free_count(free);
    if (free < NUM_CELLS - 2 * NUM_PORTS)
      fail($sformatf("spill behind full port buffers: FREE_COUNT reads %0d after the burst", free));
    egress_pause();
    wait_responses(200);

    // Count each port's cuts once, and those at a beat. The top cuts only at a word that opens a half, 16
    // bytes past a beat, so a prefix that ends on a beat was cut by the port's own buffer.
    for (int p = 0; p < NUM_PORTS; p++) begin
      int sent;
      int whole;
      int cut;
      int missing;
      int truncated;
      int dropped;
      int at_beat = 0;
      count_port_spill_packets(p, from_cycle, core_cycle, sent, whole, cut, missing);
      foreach (model.packets[p][i]) begin
        qbm_packet packet = model.packets[p][i];
        if (packet.start_cycle >= from_cycle && packet.seen && packet.path == PATH_SPILL && packet.aborted &&
            packet.delivered % 32 == 0)
          at_beat++;
      end
      core_value(reg_port(p, 'h0C), value);
      truncated = value - truncations[p];
      core_value(reg_drop_packets(p, class1[p]), value);
      dropped = value - drops[p];
      if (truncated != cut + missing - dropped)
        fail($sformatf("spill behind full port buffers: port %0d SPILL_TRUNCATIONS +%0d for %0d cut, %0d missing, %0d dropped",
                       p, truncated, cut, missing, dropped));
      if (at_beat < BURST_BEAT_CUTS)
        fail($sformatf("spill behind full port buffers: port %0d ends only %0d of %0d cut spill packets on a beat", p,
                       at_beat, cut));
      counts = {counts, $sformatf(" %0d/%0d/%0d/%0d/%0d", sent, whole, cut, missing, at_beat)};
    end
    note($sformatf("spill behind full port buffers: sent, whole, cut, missing and cut on a beat by port:%s", counts));
  endtask

  // Own cuts on every buffer entry, in 16 rounds. Each port sends 16 one-beat on-chip packets, whose cells
  // wait for links and fill its buffer, then a 512-byte on-chip packet and a 64-byte spill packet, and
  // stays idle for a while. The spill packet's start beat brings the buffer to 12 or more beats and the
  // port cuts the packet there, so the cut lands on the entry of that beat. A round stores 33 beats, so
  // the cut moves on by one entry a round. A lead-in round comes first and is not counted, because its
  // spill packets, the first after the burst, may be cut again at the top.
  // The idle time matters. Without it a round starts before the last one has drained, its 512-byte packets
  // are dropped, and later cuts cannot be placed.
  localparam int ENTRY_ROUNDS = 16;
  localparam int ENTRY_ONE_BEAT = 16;
  localparam int ENTRY_IDLE = 60;

  task automatic buffer_entry_cuts();
    int queues[$];
    logic [31:0] value;
    int truncations [NUM_PORTS];
    int lead_seq [NUM_PORTS];
    int first_seq [NUM_PORTS];
    int free = 0;
    string counts = "";
    void'(queue_list(0, NUM_PORTS, 8, queues));
    fate_of(queues, core_cycle, FATE_ANY);
    for (int p = 0; p < NUM_PORTS; p++) begin
      core_value(reg_port(p, 'h0C), value);
      truncations[p] = value;
      lead_seq[p] = next_seq[p];
    end

    note($sformatf("own cuts on every buffer entry: %0d rounds of %0d one-beat packets, 512 bytes on-chip, 64 spilled",
                   ENTRY_ROUNDS, ENTRY_ONE_BEAT));
    egress(queues);
    for (int r = 0; r <= ENTRY_ROUNDS; r++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (r == 1)
          first_seq[p] = next_seq[p];
        for (int i = 0; i < ENTRY_ONE_BEAT; i++)
          send(p, queues[p], one_beat_lengths[(r + i) % one_beat_lengths.size()]);
        send(p, queues[p], 512);
        send(p, class1[p], 64);
      end
      wait_sources(2000);
      wait_cycles(ENTRY_IDLE);
    end

    // empty class 0
    for (int i = 0; i < 40 && free < NUM_CELLS - 2 * NUM_PORTS; i++)
      read_free_count(free);
    if (free < NUM_CELLS - 2 * NUM_PORTS)
      fail($sformatf("own cuts on every buffer entry: FREE_COUNT reads %0d after the rounds", free));
    egress_pause();
    wait_responses(200);

    // Place each cut by the beats that the port stored before it. A packet that came out whole was stored
    // whole, and a cut on a beat was stored up to that beat. After a missing packet or a cut at a word the
    // count is lost, and later cuts cannot be placed.
    for (int p = 0; p < NUM_PORTS; p++) begin
      int stored = 0;
      bit placed = 1;
      bit [15:0] entries = '0;
      int at_beat = 0;
      int other = 0;
      int lead_cuts = 0;
      for (int seq = lead_seq[p]; seq < first_seq[p]; seq++) begin
        qbm_packet packet = model.by_seq[p][seq];
        lead_cuts += model.spill_ok[packet.queue] &&
                     !(packet.seen && !packet.aborted && packet.delivered == packet.bytes);
      end
      for (int seq = first_seq[p]; seq < next_seq[p]; seq++) begin
        qbm_packet packet = model.by_seq[p][seq];
        int beats = (packet.bytes + 31) / 32;
        bit spilled = packet.seen && packet.path == PATH_SPILL;
        if (spilled && packet.delivered < packet.bytes && packet.delivered % 32 == 0) begin
          if (!packet.aborted)
            fail($sformatf("own cuts on every buffer entry: %s ends after %0d bytes without spill_abort",
                           packet.name(), packet.delivered));
          at_beat++;
          stored += packet.delivered / 32;
          if (placed)
            entries[(stored - 1) % 16] = 1'b1;
        end else if (packet.seen && !packet.aborted && (!spilled || packet.delivered == packet.bytes))
          stored += beats;
        else begin
          if (other == 0)
            fail($sformatf("own cuts on every buffer entry: %s is %s after %0d bytes, so later cuts cannot be placed",
                           packet.name(), spill_outcome(packet), packet.delivered));
          other++;
          placed = 0;
        end
      end
      core_value(reg_port(p, 'h0C), value);
      if (value - truncations[p] != lead_cuts + at_beat + other)
        fail($sformatf("own cuts on every buffer entry: port %0d SPILL_TRUNCATIONS +%0d for %0d cuts on a beat, %0d %s",
                       p, value - truncations[p], at_beat, lead_cuts + other, "others and those of the lead-in"));
      if (at_beat != ENTRY_ROUNDS || other != 0)
        fail($sformatf("own cuts on every buffer entry: port %0d cut %0d of %0d spill packets on a beat, %0d %s", p,
                       at_beat, ENTRY_ROUNDS, other, "packets missing or cut at a word"));
      if (entries != 16'hFFFF)
        fail($sformatf("own cuts on every buffer entry: port %0d cuts fell on %0d of its 16 buffer entries", p,
                       $countones(entries)));
      counts = {counts, $sformatf(" %0d/%0d", at_beat, $countones(entries))};
    end
    note($sformatf("own cuts on every buffer entry: cuts on a beat and entries reached by port:%s", counts));
  endtask

  // Last word set aside, one port at a time. spill_ready is low while the port sends three 64-byte spill
  // packets, which fill the three half buffers of its lane and the beat held at the spill port, and then a
  // 72-byte spill packet A, whose fifth and last word waits aside for a half. An on-chip packet passes it,
  // and a 256-byte spill packet B comes up behind it and holds the port until its buffer fills, then a
  // 64-byte spill packet C. The top must shed B and C whole and leave A whole, because its word aside
  // already ends it. Once spill_ready is back, a 64-byte spill packet D must come out whole.
  localparam int ASIDE_FILLS = 3;
  localparam int ASIDE_SHED = 2;

  task automatic last_word_aside_round(int port);
    int queue = class1[port];
    int first_seq = next_seq[port];
    int truncations;
    int drops;
    logic [31:0] value;
    qbm_packet packet;
    core_value(reg_port(port, 'h0C), value);
    truncations = value;
    core_value(reg_drop_packets(port, queue), value);
    drops = value;

    note($sformatf("last word aside: spill_ready low, port %0d fills its lane and sends A, an on-chip packet, B and C",
                   port));
    spill_hold_from = $realtime;
    spill_hold_to = 1.0e12;
    wait_cycles(8);
    for (int i = 0; i < ASIDE_FILLS; i++)
      send(port, queue, 64);
    send(port, queue, 72);
    send(port, 8 * port, 72);
    send(port, queue, 256);
    send(port, queue, 64);
    wait_sources(600);
    wait_cycles(60);
    spill_hold_to = $realtime;
    wait_cycles(100);
    send(port, queue, 64);
    wait_sources(400);
    wait_cycles(100);

    // the fills, A and D whole, B and C shed whole, and one count for each of them
    if (!model.by_seq[port].exists(first_seq + ASIDE_FILLS + 4)) begin
      fail($sformatf("last word aside: port %0d did not send its packets", port));
      return;
    end
    for (int i = 0; i <= ASIDE_FILLS + 4; i++) begin
      packet = model.by_seq[port][first_seq + i];
      if (i == ASIDE_FILLS + 1)
        continue;
      if (i == ASIDE_FILLS + 2 || i == ASIDE_FILLS + 3) begin
        if (packet.seen)
          fail($sformatf("last word aside: %s came up while the last word of A waited aside, and is %s after %0d bytes",
                         packet.name(), spill_outcome(packet), packet.delivered));
      end else if (!packet.seen || packet.path != PATH_SPILL || packet.aborted || !packet.complete ||
                   packet.delivered != packet.bytes)
        fail($sformatf("last word aside: %s%s is %s after %0d bytes, not whole", packet.name(),
                       i == ASIDE_FILLS ? ", whose last word waited aside," : "", spill_outcome(packet),
                       packet.delivered));
    end
    core_value(reg_port(port, 'h0C), value);
    if (value - truncations != ASIDE_SHED)
      fail($sformatf("last word aside: port %0d SPILL_TRUNCATIONS +%0d for %0d spill packets shed whole", port,
                     value - truncations, ASIDE_SHED));
    core_value(reg_drop_packets(port, queue), value);
    if (value != drops)
      fail($sformatf("last word aside: port %0d dropped %0d spill packets at admission", port, value - drops));
  endtask

  // Lane handover, four rounds. Two owners start 2,048-byte spill packets together on idle lanes and send
  // their beats back to back at the port's full rate. One lane carries that rate, so each owner holds its
  // lane with a buffer bound of one beat and always has its next word ready at a cell end. A third port
  // starts a spill packet while both lanes are held, and must take an owner's lane at that owner's next cell
  // end, before either long packet ends. A cell at full rate takes 16 clk_core cycles, so the waiting port's
  // first half is allowed the owners' own latency on idle lanes and two cells, one for the cell under way and
  // one for the grant and the owner's halves still ahead in the lane. The waiting port is paced at 60 Gb/s,
  // so that this wait does not fill its buffer, and its start moves over a cell from round to round.
  localparam int HANDOVER_CELL_CYCLES = 16;
  localparam int HANDOVER_OWNER_BYTES = 2048;
  localparam int HANDOVER_WAITER_BYTES = 1024;
  localparam real HANDOVER_WAITER_GBPS = 60.0;
  int handover_delays[$] = '{32, 36, 40, 44};

  function automatic longint first_half_of(int port);
    foreach (half_log[i])
      if (half_log[i].port == port)
        return half_log[i].cycle;
    return -1;
  endfunction

  function automatic longint last_half_of(int port);
    for (int i = half_log.size() - 1; i >= 0; i--)
      if (half_log[i].port == port)
        return half_log[i].cycle;
    return -1;
  endfunction

  task automatic lane_handover_round(int round);
    int ports[3];
    int seqs[3];
    int delay = handover_delays[round];
    qbm_packet packets[3];
    longint first[3];
    longint last[3];
    longint latency = 0;
    longint limit;
    longint waited;
    for (int i = 0; i < 3; i++) begin
      ports[i] = (3 * round + i) % NUM_PORTS;
      seqs[i] = next_seq[ports[i]];
    end
    note($sformatf("lane handover: ports %0d and %0d own the lanes, port %0d starts %0d cycles later", ports[0],
                   ports[1], ports[2], delay));

    // start the owners together and the waiting port behind them
    half_log.delete();
    half_logging = 1;
    for (int i = 0; i < 2; i++) begin
      rate_gbps[ports[i]] = 0.0;
      pace_beats[ports[i]] = 0;
    end
    rate_gbps[ports[2]] = HANDOVER_WAITER_GBPS;
    pace_beats[ports[2]] = 1;
    pace_credit[ports[2]] = 0.0;
    for (int i = 0; i < 3; i++) begin
      job_t job = make_job(class1[ports[i]], i < 2 ? HANDOVER_OWNER_BYTES : HANDOVER_WAITER_BYTES);
      job.not_before = core_cycle + 8 + (i < 2 ? 0 : delay);
      jobs[ports[i]].push_back(job);
    end
    wait_sources(1000);
    wait_cycles(100);
    half_logging = 0;
    rate_gbps[ports[2]] = 0.0;
    pace_beats[ports[2]] = 0;

    for (int i = 0; i < 3; i++) begin
      if (!model.by_seq[ports[i]].exists(seqs[i])) begin
        fail($sformatf("lane handover: port %0d did not send its packet", ports[i]));
        return;
      end
      packets[i] = model.by_seq[ports[i]][seqs[i]];
      first[i] = first_half_of(ports[i]);
      last[i] = last_half_of(ports[i]);
      if (first[i] < 0) begin
        fail($sformatf("lane handover: %s put no half on the spill port", packets[i].name()));
        return;
      end
    end

    // the waiting port within the owners' latency and two cells, and ahead of both owners' last halves
    for (int i = 0; i < 2; i++)
      if (first[i] - packets[i].start_cycle > latency)
        latency = first[i] - packets[i].start_cycle;
    limit = latency + 2 * HANDOVER_CELL_CYCLES;
    waited = first[2] - packets[2].start_cycle;
    if (waited > limit)
      fail($sformatf("lane handover: %s waited %0d cycles for its first half, more than the %0d allowed",
                     packets[2].name(), waited, limit));
    for (int i = 0; i < 2; i++)
      if (last[i] <= first[2])
        fail($sformatf("lane handover: %s ended on the spill port in cycle %0d, before %s had a half in cycle %0d",
                       packets[i].name(), last[i], packets[2].name(), first[2]));

    // the lane taken from an owner at the end of one of its cells, four halves each
    foreach (half_log[i])
      if (half_log[i].port == ports[2]) begin
        int owner = -1;
        int halves = 0;
        for (int j = i - 1; j >= 0 && owner < 0; j--)
          if (half_log[j].lane == half_log[i].lane)
            owner = half_log[j].port;
        for (int j = 0; j < i; j++)
          halves += half_log[j].port == owner && half_log[j].lane == half_log[i].lane;
        if (owner != ports[0] && owner != ports[1])
          fail($sformatf("lane handover: %s took lane %0d, which no owner had held", packets[2].name(),
                         half_log[i].lane));
        else if (halves % 4 != 0)
          fail($sformatf("lane handover: %s took lane %0d from port %0d after %0d halves, inside a cell",
                         packets[2].name(), half_log[i].lane, owner, halves));
        break;
      end
    note($sformatf("lane handover: first half of port %0d after %0d cycles (allowed %0d), owners %s and %s, waiter %s",
                   ports[2], waited, limit, spill_outcome(packets[0]), spill_outcome(packets[1]),
                   spill_outcome(packets[2])));
  endtask

  task automatic run_spill();
    real slowest = 1.0e9;
    int occupancy;
    int state;
    int epoch;
    longint back;
    note("class 1 spills once a queue holds a cell");
    reg_write(reg_spill_floor(1), 0);
    wait_cycles(settings_grace);
    spill_allow(class1);
    fate_of(class1, 0, FATE_ANY);
    egress_pause();
    plug_spill_queues();
    stalled_spill_rounds();
    burst_spill_cuts();
    buffer_entry_cuts();
    for (int p = 0; p < NUM_PORTS; p++)
      last_word_aside_round(p);
    foreach (handover_delays[r])
      lane_handover_round(r);

    // Every port's admission table must now send these queues to spill or drop.
    fate_of(class1, core_cycle + SWEEP_CYCLES, FATE_OFFCHIP);
    note("three ports at 75 Gb/s of 72-byte packets into queue 17");
    ready_watch = 1;
    for (int p = 0; p < 3; p++)
      stream(p, '{17}, '{72}, 75.0);
    wait_cycles(700);
    note("spill_ready low for 50 ns");
    spill_hold_from = $realtime;
    spill_hold_to = $realtime + 50.0;
    wait_cycles(800);
    stop_streams();
    wait_sources(2000);

    note("eight ports start a 9,216-byte packet into spilling queues");
    for (int p = 0; p < NUM_PORTS; p++) begin
      job_t job = make_job(class1[p], 9216);
      job.not_before = core_cycle + 10;
      jobs[p].push_back(job);
    end
    wait_cycles(40);
    spill_hold_from = $realtime;
    spill_hold_to = $realtime + 50.0;
    wait_sources(4000);

    note("back-to-back 72-byte packets from every port into spilling queues");
    for (int p = 0; p < NUM_PORTS; p++)
      stream(p, '{class1[p]}, '{72}, 0.0);
    spill_random = 1;
    wait_cycles(300);
    window_from = core_cycle + 4;
    window_to = window_from + 1024;
    wait_cycles(1040);
    spill_random = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      real rate = window_bits[p] / (1024 * period_ns);
      if (rate < slowest)
        slowest = rate;
    end
    note($sformatf("spill below drop: slowest port %0.2f Gb/s", slowest));
    stop_streams();
    wait_sources(2000);
    ready_watch = 0;

    note("spill floor back to 0xFFFF, queues return on-chip once emptied");
    fate_of(class1, core_cycle, FATE_ANY);
    reg_write(reg_spill_floor(1), 16'hFFFF);
    wait_cycles(400);
    plan(17, core_cycle + 2);
    foreach (class1[i])
      plan(class1[i], core_cycle + 4 + i);
    wait_responses(200);
    wait_state(17, STATE_ONCHIP, 3 * SWEEP_CYCLES + 200);
    queue_status(17, occupancy, state, epoch);
    if (epoch != 2)
      fail($sformatf("queue 17 returned on-chip with epoch %0d", epoch));
    back = core_cycle;
    model.set_fate(17, back, FATE_KEEP);
    for (int i = 0; i < 4; i++)
      send(3, 17, 200 + 100 * i);
    stalled_spill_case();
    every_queue_spills();
    even_share_cases();
    drain(20000);
    check_counters();
    check_stalled_spill();
    if (last_truncations == 0 || model.aborted_of(PATH_SPILL) == 0)
      fail("no spill packet was cut short with spill_abort");
  endtask

  // Even share cases. Classes 4 and 5 spill from one cell, SPILL_LOW is 0xFF, spill_ready stays high, the
  // egress is idle and only ports 3 to 5 send, paced at 100 Gb/s, into queues 4, 13 and 20. Each port's
  // first packet starts apart cycles after the port before it, and the rest follow at line rate. A packet
  // may be cut or discarded only where the share left its port SHARE_LIMIT or more halves waiting while it
  // was taken. Each case comes with the most halves that the share leaves one port waiting in it, and the
  // bench's own share must agree with that figure to SHARE_TOLERANCE.
  typedef struct {
    int ports;
    int packets;
    int bytes;
    int apart;
    real figure;
  } share_case_t;

  localparam int SHARE_FIRST_PORT = 3;
  localparam int SHARE_SETTLE = 400;
  localparam int SHARE_PACED_CYCLES = 136;
  localparam real SHARE_TOLERANCE = 0.05;
  int share_queues[3] = '{4, 13, 20};

  // a negative figure where the case has none
  share_case_t share_cases[$] = '{
    '{3, 1, 1518, 0, 1.83},
    '{3, 1, 1518, 7, 1.67},
    '{3, 2, 1518, 13, 2.33},
    '{3, 3, 1000, 5, -1.0},
    '{3, 8, 512, 0, 1.17},
    '{3, 8, 256, 0, 1.17},
    '{2, 6, 1518, 0, 0.75},
    '{3, 4, 600, 3, 3.0},
    '{3, 1, 9216, 0, 6.2}
  };

  task automatic plug_share_queues();
    int queues[$];
    note("even share: classes 4 and 5 spill from one cell, each of their queues takes one, SPILL_LOW 0xFF");
    for (int q = 0; q < NUM_QUEUES; q++)
      if (q % 8 == 4 || q % 8 == 5)
        queues.push_back(q);
    egress_pause();
    wait_responses(200);
    reg_write(reg_spill_floor(4), 0);
    reg_write(reg_spill_floor(5), 0);
    reg_write(REG_SPILL_LOW, 32'hFF);
    wait_cycles(settings_grace);
    spill_allow(queues);
    fate_of(queues, core_cycle, FATE_ANY);
    foreach (queues[i])
      send(i % NUM_PORTS, queues[i], 64);
    wait_sources(1000);
    foreach (share_queues[i])
      wait_state(share_queues[i], STATE_SPILL, 3 * SWEEP_CYCLES + 200);
    wait_cycles(SWEEP_CYCLES);
    fate_of(queues, core_cycle, FATE_OFFCHIP);
  endtask

  task automatic even_share_case(int index);
    share_case_t spec = share_cases[index];
    string label = $sformatf("even share %0d", index + 1);
    string outcomes = "";
    int first_seq [3];
    int truncations [3];
    longint from_cycle;
    longint base;
    real most = 0.0;
    int whole = 0;
    int lost_beyond = 0;
    int lost_within = 0;
    note($sformatf("%s: %s, %s of %0d bytes a port, first start beats %0d cycles apart", label,
                   count_of(spec.ports, "port"), count_of(spec.packets, "packet"), spec.bytes, spec.apart));
    for (int j = 0; j < spec.ports; j++) begin
      int port = SHARE_FIRST_PORT + j;
      read_spill_truncations(port, truncations[j]);
      first_seq[j] = next_seq[port];
      rate_gbps[port] = 100.0;
      pace_beats[port] = 1;
    end

    // send, and wait for the last halves
    start_share_log();
    load_watch_from();
    ready_watch = 1;
    from_cycle = core_cycle;
    base = core_cycle + 8;
    for (int j = 0; j < spec.ports; j++)
      for (int i = 0; i < spec.packets; i++) begin
        job_t job = make_job(share_queues[j], spec.bytes);
        if (i == 0) begin
          job.not_before = base + j * spec.apart;
          job.line_start = 1;
        end
        jobs[SHARE_FIRST_PORT + j].push_back(job);
      end
    wait_sources(4000);
    wait_cycles(SHARE_SETTLE);
    share_logging = 0;
    ready_watch = 0;
    for (int j = 0; j < spec.ports; j++) begin
      rate_gbps[SHARE_FIRST_PORT + j] = 0.0;
      pace_beats[SHARE_FIRST_PORT + j] = 0;
    end
    load_watch_report(label);
    run_share_model(from_cycle, core_cycle);

    // check that each packet is whole, or lost only where the share left its port behind
    for (int j = 0; j < spec.ports; j++) begin
      int port = SHARE_FIRST_PORT + j;
      int lost = 0;
      int value;
      for (int seq = first_seq[j]; seq < first_seq[j] + spec.packets; seq++) begin
        qbm_packet packet;
        real figure;
        string loss;
        if (!model.by_seq[port].exists(seq)) begin
          fail($sformatf("%s: port %0d did not send packet %0d", label, port, seq));
          continue;
        end
        packet = model.by_seq[port][seq];
        figure = share_of(packet);
        if (seq == first_seq[j])
          outcomes = {outcomes, $sformatf(" port %0d from cycle %0d:", port, packet.start_cycle)};
        if (seq == first_seq[j] && spec.bytes == 1518 &&
            packet.end_cycle - packet.start_cycle != SHARE_PACED_CYCLES)
          fail($sformatf("%s: %s took its end beat %0d cycles after its start beat, not %0d", label, packet.name(),
                         packet.end_cycle - packet.start_cycle, SHARE_PACED_CYCLES));
        if (packet.seen && packet.path == PATH_SPILL && !packet.aborted && packet.delivered == packet.bytes) begin
          whole++;
          if (spec.packets <= 3)
            outcomes = {outcomes, $sformatf(" whole (%0.2f)", figure)};
          continue;
        end
        lost++;
        loss = packet.seen ? $sformatf("cut after %0d bytes", packet.delivered) : "discarded whole";
        outcomes = {outcomes, $sformatf(" %s (%0.2f)", loss, figure)};
        if (figure >= SHARE_LIMIT)
          lost_beyond++;
        else begin
          lost_within++;
          fail($sformatf("%s: %s %s on port %0d, within the capacity (the share left at most %0.2f halves waiting)",
                         label, packet.name(), loss, port, figure));
        end
      end
      if (spec.packets > 3)
        outcomes = {outcomes, $sformatf(" %0d of %0d whole", spec.packets - lost, spec.packets)};
      read_spill_truncations(port, value);
      if (value - truncations[j] != lost)
        fail($sformatf("%s: port %0d SPILL_TRUNCATIONS +%0d for %0d spill packets cut or discarded", label, port,
                       value - truncations[j], lost));
      foreach (share_left[port][c])
        if (share_left[port][c] > most)
          most = share_left[port][c];
    end
    note($sformatf("%s:%s", label, outcomes));
    note($sformatf("%s: %0d whole, %0d lost beyond the capacity, %0d lost within it", label, whole, lost_beyond,
                   lost_within));

    // compare the share with the case's figure
    if (spec.figure < 0.0)
      note($sformatf("%s: most halves left waiting %0.2f, no figure to compare", label, most));
    else begin
      note($sformatf("%s: most halves left waiting %0.2f, figure %0.2f", label, most, spec.figure));
      if (most - spec.figure > SHARE_TOLERANCE || spec.figure - most > SHARE_TOLERANCE) begin
        if (test_name == "spill_share")
          fail($sformatf("%s: the share leaves %0.2f halves waiting, the figure is %0.2f", label, most,
                         spec.figure));
        else
          note($sformatf("%s: the bench's figure %0.2f differs from the given figure %0.2f, and spill_share fails on it",
                         label, most, spec.figure));
      end
    end
  endtask

  task automatic even_share_cases();
    plug_share_queues();
    foreach (share_cases[i])
      even_share_case(i);
    reg_write(REG_SPILL_LOW, 32'hD0);
    reg_write(reg_spill_floor(4), 16'hFFFF);
    reg_write(reg_spill_floor(5), 16'hFFFF);
    wait_cycles(settings_grace);
  endtask

  // Run: spill_share, the even share cases of spill alone, unlisted since spill runs them too. This run also
  // holds the comparison with each case's given figure, which fails in 5 cases, while spill only notes them.
  task automatic run_spill_share();
    even_share_cases();
    drain(20000);
    check_counters();
  endtask

  // Run: epoch
  int direct_queue = 14;
  int direct_seq [3];

  // Port 0 sends a short P1 and a 9,216-byte P2 to queue 14, whose class spills from one cell, so the
  // queue wants to spill while P2 arrives. P3 follows P2 on port 0, another short packet starts on port
  // 1 during P2, and port 2 sends one long after.
  task automatic direct_switch_case();
    job_t job;
    longint from_cycle;
    note("direct switch: calibrating the append of a one-cell packet");
    egress_pause();
    wait_responses(200);
    calibrate_append(0, 13);
    model.append_floor = append_latency > 8 ? append_latency - 8 : 0;
    note($sformatf("an on-chip packet finishes at the earliest %0d cycles after its end beat", model.append_floor));

    note("direct switch: class 6 spills from one cell, P1 and P2 on port 0 to queue 14, egress paused");
    reg_write(reg_spill_floor(6), 0);
    wait_cycles(settings_grace);
    spill_allow('{direct_queue});
    model.set_fate(direct_queue, core_cycle, FATE_SWITCH);
    start_status_watch(direct_queue);
    for (int p = 0; p < 3; p++) begin
      rate_gbps[p] = 0.0;
      direct_seq[p] = next_seq[p];
    end
    from_cycle = core_cycle;
    send(0, direct_queue, 64);
    send(0, direct_queue, 9216);
    send(0, direct_queue, 64);
    job = make_job(direct_queue, 64);
    job.not_before = from_cycle + 450;
    jobs[1].push_back(job);
    job = make_job(direct_queue, 64);
    job.not_before = from_cycle + 2000;
    jobs[2].push_back(job);
    wait_sources(3000);
    wait_cycles(200);

    note("direct switch: egress drains queue 14, which returns on-chip");
    egress('{direct_queue});
    wait_cycles(1500);
    stop_status_watch();
  endtask

  // After the drain: P1 and P2 on-chip in epoch 0, P3 and the packet of port 1 dropped because P2 had
  // not finished, and the late packet of port 2 spilled in epoch 1.
  function automatic void check_direct_switch();
    string names [5] = '{"P1", "P2", "P3", "packet of port 1", "packet of port 2"};
    int ports [5] = '{0, 0, 0, 1, 2};
    int offsets [5] = '{0, 1, 2, 0, 0};
    int paths [5] = '{PATH_ONCHIP, PATH_ONCHIP, -1, -1, PATH_SPILL};
    int epochs [5] = '{0, 0, -1, -1, 1};
    string outcome = "";
    for (int i = 0; i < 5; i++) begin
      int seq = direct_seq[ports[i]] + offsets[i];
      qbm_packet packet;
      if (!model.by_seq[ports[i]].exists(seq)) begin
        fail($sformatf("direct switch: %s was never sent", names[i]));
        continue;
      end
      packet = model.by_seq[ports[i]][seq];
      if (packet.seen)
        outcome = {outcome, $sformatf(" %s %s epoch %0d,", names[i], model.path_name(packet.path), packet.epoch & 15)};
      else
        outcome = {outcome, $sformatf(" %s dropped,", names[i])};
      if (paths[i] < 0 && packet.seen)
        fail($sformatf("direct switch: %s was admitted in epoch %0d while P2 had not finished", names[i],
                       packet.epoch & 15));
      if (paths[i] >= 0 && (!packet.seen || packet.path != paths[i] || packet.epoch != epochs[i]))
        fail($sformatf("direct switch: %s expected %s in epoch %0d", names[i], model.path_name(paths[i]), epochs[i]));
    end
    note($sformatf("direct switch:%s", outcome));
  endfunction

  // A waiting switch withdrawn: queue 22 (class 6, spills from one cell) takes a cell from port 6 while
  // port 5 sends a 9,216-byte packet elsewhere, so the wait cannot end before that packet is appended.
  // Port 7 sends to queue 22 every 24 cycles. Once the first drop shows in DROP_PACKETS the egress
  // empties the queue, so the next visit must withdraw the wait.
  int withdraw_queue = 22;
  int withdraw_seq;
  longint withdraw_pop;

  task automatic withdrawn_wait_case();
    job_t job;
    longint from_cycle;
    logic [31:0] value = 0;
    note("withdrawn wait: queue 22 takes a cell while a 9,216-byte packet arrives on port 5");
    egress_pause();
    wait_responses(200);
    spill_allow('{withdraw_queue});
    model.set_fate(withdraw_queue, core_cycle, FATE_SWITCH);
    start_status_watch(withdraw_queue);
    for (int p = 5; p < 8; p++)
      rate_gbps[p] = 0.0;
    withdraw_seq = next_seq[7];
    from_cycle = core_cycle;
    send(6, withdraw_queue, 64);
    send(5, 5, 9216);
    for (int i = 0; i < 36; i++) begin
      job = make_job(withdraw_queue, 64);
      job.not_before = from_cycle + 24 * i;
      jobs[7].push_back(job);
    end
    while (value == 0 && core_cycle < from_cycle + 800)
      core_value(reg_drop_packets(7, withdraw_queue), value);
    withdraw_pop = core_cycle;
    note($sformatf("withdrawn wait: first drop seen at %0d, egress empties queue 22", withdraw_pop));
    egress('{withdraw_queue});
    wait_sources(3000);
    wait_cycles(600);
    egress_pause();
    stop_status_watch();
  endtask

  // After the drain: port 7's packets to queue 22 were kept, then dropped for exactly one visit interval
  // from the drop's arrival, then kept again in the same epoch.
  function automatic void check_withdrawn_wait();
    qbm_packet kept_before = null;
    qbm_packet first_drop = null;
    qbm_packet last_drop = null;
    qbm_packet kept_after = null;
    foreach (model.packets[7][i]) begin
      qbm_packet packet = model.packets[7][i];
      if (packet.queue != withdraw_queue || packet.seq < withdraw_seq)
        continue;
      if (!packet.seen) begin
        if (first_drop == null)
          first_drop = packet;
        last_drop = packet;
      end else if (first_drop == null)
        kept_before = packet;
      else if (kept_after == null)
        kept_after = packet;
    end
    if (first_drop == null || kept_before == null || kept_after == null) begin
      fail("withdrawn wait: port 7 did not see kept, dropped and kept packets in turn");
      return;
    end
    note($sformatf("withdrawn wait: kept until %0d, dropped from %0d to %0d, kept again from %0d in epoch %0d",
                   kept_before.start_cycle, first_drop.start_cycle, last_drop.start_cycle, kept_after.start_cycle,
                   kept_after.epoch & 15));
    if (withdraw_pop + 64 > kept_before.start_cycle + SWEEP_CYCLES)
      fail($sformatf("withdrawn wait: the queue was emptied at %0d, too late for the next visit", withdraw_pop));
    if (last_drop.start_cycle >= first_drop.start_cycle + SWEEP_CYCLES)
      fail($sformatf("withdrawn wait: drops went on for %0d cycles, longer than one visit interval",
                     last_drop.start_cycle - first_drop.start_cycle));
    if (kept_after.epoch != kept_before.epoch || kept_after.path != PATH_ONCHIP)
      fail("withdrawn wait: the queue did not stay on-chip in its epoch");
  endfunction

  task automatic run_epoch();
    int spill_packets;
    int onchip_packets;
    note("queue 7 spills above 4 cells, open-spill limit raised, so only a waiting switch drops");
    reg_write(reg_spill_floor(7), 4);
    reg_write(REG_SPILL_LOW, 32'hFF);
    wait_cycles(settings_grace);
    spill_allow('{7});
    model.set_fate(7, 0, FATE_SWITCH);
    start_status_watch(7);
    for (int p = 0; p < 3; p++)
      stream(p, '{7}, '{200, 700, 64, 1200, 300}, 20.0);
    rate_gbps[3] = 40.0;
    send(3, 7, 9216);
    for (int round = 0; round < 3; round++) begin
      note($sformatf("round %0d: egress paused", round));
      egress_pause();
      wait_cycles(500);
      note($sformatf("round %0d: egress drains queue 7", round));
      egress('{7});
      wait_cycles(700);
    end
    stop_streams();
    wait_sources(4000);
    stop_status_watch();

    direct_switch_case();
    withdrawn_wait_case();
    drain(20000);
    check_counters();
    model.check_return_rule();
    check_direct_switch();
    check_withdrawn_wait();
    spill_packets = model.packets_seen_of(PATH_SPILL);
    onchip_packets = model.packets_seen_of(PATH_ONCHIP);
    note($sformatf("%0d packets on-chip, %0d spilled, %0d epochs of queue 7, %0d of queue 14", onchip_packets,
                   spill_packets, model.epoch_path[7].size(), model.epoch_path[direct_queue].size()));
    if (model.epoch_path[7].size() < 3 || spill_packets == 0)
      fail("queue 7 did not switch to spill and back");
    if (model.epoch_path[direct_queue].size() < 2)
      fail("queue 14 did not switch to spill");
  endtask

  // Run: protocol
  task automatic check_register_map();
    note("register map");
    expect_reg(REG_ID, ID_VALUE);
    expect_slverr(0, REG_ID | 12'h003);
    expect_slverr(1, REG_BUF_LOW | 12'h002);
    expect_reg(REG_BUF_LOW, 32'h40);
    expect_reg(REG_CONFIG, CONFIG_VALUE);
    expect_reg(REG_CONTROL, 3);
    expect_reg(REG_BUF_LOW, 32'h40);
    expect_reg(REG_SPILL_LOW, 32'hD0);
    for (int c = 0; c < 8; c++) begin
      expect_reg(reg_drop_delay(c), 0);
      expect_reg(reg_drop_floor(c), 32'hFFFF);
      expect_reg(reg_spill_delay(c), 0);
      expect_reg(reg_spill_floor(c), 32'hFFFF);
    end
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    expect_reg(REG_CONTROL, 8);
    reg_write(REG_CONTROL, 5);
    expect_reg(REG_CONTROL, 5);
    reg_write(REG_CONTROL, 3);
    reg_write(REG_BUF_LOW, 32'hFFFF_FC40);
    expect_reg(REG_BUF_LOW, 32'h40);
    reg_write(REG_SPILL_LOW, 32'hFFFF_FFD0);
    expect_reg(REG_SPILL_LOW, 32'hD0);
    reg_write(reg_drop_delay(5), 32'hABCD_1234);
    expect_reg(reg_drop_delay(5), 32'h1234);
    reg_write(reg_drop_delay(5), 0);
    expect_slverr(1, REG_ID);
    expect_slverr(1, REG_CONFIG);
    expect_slverr(1, REG_FREE_COUNT);
    expect_slverr(1, reg_queue_status(3));
    expect_slverr(1, reg_drop_packets(2, 9));
    expect_slverr(0, 12'h018);
    expect_slverr(1, 12'h018);
    expect_slverr(0, 12'h0A0);
    expect_slverr(0, 12'h400);
    expect_slverr(0, 12'h314);
    expect_reg(REG_ID, ID_VALUE);
    begin
      int free;
      logic [31:0] value;
      read_free_count(free);
      if (free < NUM_CELLS - NUM_PORTS || free > NUM_CELLS)
        fail($sformatf("idle FREE_COUNT reads %0d", free));
      core_value(reg_queue_status(40), value);
      if (value != 0)
        fail($sformatf("QUEUE_STATUS of an unused queue reads %h", value));
      core_value(reg_rate(40), value);
      if (value != 0)
        fail($sformatf("RATE of an unused queue reads %h", value));
    end
  endtask

  // Queues 2 and 3 drain at a steady rate, then fill with the egress paused. Class 2 drops above 8
  // cells and class 3 spills above 8 cells, both with a delay of 0, while every other class has the
  // largest delays. A threshold taken from another class's delay would stay far above 8 cells.
  task automatic own_class_thresholds();
    longint full;
    note("class thresholds: queues 2 and 3 drain at about ten cells a sweep");
    for (int c = 0; c < 8; c++) begin
      reg_write(reg_drop_delay(c), c == 2 ? 0 : 16'hFFFF);
      reg_write(reg_spill_delay(c), c == 3 ? 0 : 16'hFFFF);
    end
    reg_write(reg_drop_floor(2), 8);
    reg_write(reg_spill_floor(3), 8);
    wait_cycles(settings_grace);
    spill_allow('{3});
    fate_of('{2, 3}, core_cycle, FATE_ANY);
    egress('{2, 3});
    stream(0, '{2}, '{64}, 30.0);
    stream(1, '{3}, '{64}, 30.0);
    wait_cycles(3 * SWEEP_CYCLES);

    note("class thresholds: egress paused, queue 2 must drop and queue 3 must spill");
    egress_pause();
    full = core_cycle + 500;
    model.set_fate(2, full + 2 * SWEEP_CYCLES, FATE_DROP);
    model.set_fate(3, full + 3 * SWEEP_CYCLES, FATE_OFFCHIP);
    wait_cycles(5 * SWEEP_CYCLES + 500);
    stop_streams();
    wait_sources(2000);
    fate_of('{2, 3}, core_cycle, FATE_ANY);
    for (int c = 0; c < 8; c++) begin
      reg_write(reg_drop_delay(c), c == 4 ? 16'hFFFF : 0);
      reg_write(reg_spill_delay(c), 0);
    end
    reg_write(reg_drop_floor(2), 16'hFFFF);
    reg_write(reg_spill_floor(3), 16'hFFFF);
  endtask

  // An empty beat of the queue answered a request made at or after the cycle
  function automatic bit emptied(int queue, longint after);
    int count = model.empty_requests[queue].size();
    return count > 0 && model.empty_requests[queue][count - 1] >= after;
  endfunction

  // With rate_shift 0 RATE is 256 times the pops in the queue's last visit interval. The egress pops
  // queues q and q + 32 in turn in every cycle while the ports refill both, so every interval of 256
  // cycles holds exactly 128 pops of each, and RATE must read 0x8000 for both. Every queue takes its
  // turn, because the pop counters are separate flops per queue.
  task automatic check_rate_steps();
    logic [31:0] value;
    int wrong = 0;
    longint settled;
    note("drain rate: rate_shift 0, queues popped in pairs in every cycle");
    reg_write(REG_CONTROL, 0);
    reg_write(reg_drop_floor(4), 16'hFFFF);
    egress_pause();
    wait_responses(200);
    wait_cycles(settings_grace);
    for (int q = 0; q < NUM_QUEUES / 2; q++) begin
      int pair[$] = '{q, q + 32};
      fate_of(pair, core_cycle, FATE_ANY);
      for (int i = 0; i < 80; i++)
        send(i % NUM_PORTS, pair[i % 2], 64);
      wait_sources(2000);
      for (int p = 0; p < NUM_PORTS; p++)
        stream(p, '{pair[p / 4]}, '{64}, 90.0);
      egress(pair);
      wait_cycles(300);
      foreach (pair[i]) begin
        core_value(reg_rate(pair[i]), value);
        if (value != 32'h8000) begin
          wrong++;
          fail($sformatf("RATE of queue %0d reads %h under a pop every other cycle, expected 8000", pair[i], value));
        end
      end

      // Pause the egress once both queues answer empty after the last append, because every empty pop
      // makes the model scan all the packets of the run.
      stop_streams();
      wait_sources(2000);
      settled = last_beat_cycle + 40;
      for (int i = 0; i < 400 && !(emptied(pair[0], settled) && emptied(pair[1], settled)); i++)
        tick();
      if (!(emptied(pair[0], settled) && emptied(pair[1], settled)))
        fail($sformatf("queues %0d and %0d were not empty 400 cycles after their last beat", pair[0], pair[1]));
      egress_pause();
      wait_responses(200);
    end
    note($sformatf("drain rate: %0d of 64 queues read a wrong RATE", wrong));
    reg_write(REG_CONTROL, 3);

    // Check the counters here and start a new era of the model with a core reset. The model keeps every
    // packet of the era and scans them all at each empty pop, so the later phases would pay for every
    // packet above. Every queue was emptied in its turn, so no drain is needed first.
    check_counters();
    note("core reset, so that the model forgets the packets of the drain-rate phase");
    core_reset_pulse(8, random_fraction());
    wait_release(100);
  endtask

  task automatic run_protocol();
    int queues[$];
    longint over;
    int occupancy;
    int state;
    int epoch;
    logic [31:0] value;
    check_register_map();

    note("protocol errors on every port, each followed by a clean packet");
    void'(queue_list(32, NUM_PORTS, 1, queues));
    egress(queues);
    for (int p = 0; p < NUM_PORTS; p++) begin
      job_t job;
      int q = queues[p];
      job = make_job(q, 96);
      job.end_field = 0;
      jobs[p].push_back(job);
      send(p, q, 100);
      job = make_job(q, 70);
      job.end_field = 33;
      jobs[p].push_back(job);
      send(p, q, 64);
      job = make_job(q, 40);
      job.end_field = 63;
      jobs[p].push_back(job);
      send(p, q, 130);
      job = make_job(q, 200);
      job.cut_beats = 3;
      jobs[p].push_back(job);
      send(p, q, 300);
      job = make_job(q, 10);
      job.no_start = 1;
      jobs[p].push_back(job);
      send(p, q, 64);
      job = make_job(q, 20);
      job.no_start = 1;
      job.end_field = 0;
      jobs[p].push_back(job);
      send(p, q, 72);
      job = make_job(q, 300);
      job.cut_beats = 2;
      jobs[p].push_back(job);
      job = make_job(q, 20);
      job.end_field = 0;
      jobs[p].push_back(job);
      send(p, q, 257);
    end
    wait_sources(4000);
    wait_cycles(400);

    note("burst into idle queue 20 under DROP_FLOOR 16 with the largest DROP_DELAY");
    reg_write(reg_drop_delay(4), 16'hFFFF);
    reg_write(reg_drop_floor(4), 16);
    wait_cycles(admission_grace);
    for (int i = 0; i < 16; i++)
      send(4, 20, 256);
    wait_sources(2000);
    wait_cycles(2 * SWEEP_CYCLES);
    core_value(reg_drop_packets(4, 20), value);
    if (value != 0)
      fail($sformatf("%0d packets dropped from queue 20 under its floor", value));
    queue_status(20, occupancy, state, epoch);
    if (occupancy != 16 || state != STATE_ONCHIP)
      fail($sformatf("queue 20 holds %0d cells in state %0d, expected 16 on-chip", occupancy, state));

    note("queue 20 above its floor, admission must drop");
    model.set_fate(20, core_cycle, FATE_ANY);
    for (int i = 0; i < 4; i++)
      send(4, 20, 256);
    wait_sources(2000);
    over = core_cycle;
    model.set_fate(20, over + admission_grace, FATE_DROP);
    wait_cycles(admission_grace + 10);
    queue_status(20, occupancy, state, epoch);
    core_value(reg_rate(20), value);
    note($sformatf("queue 20 holds %0d cells, state %0d, rate %h", occupancy, state, value));
    if (occupancy != 20 || state != STATE_DROP)
      fail($sformatf("queue 20 holds %0d cells in state %0d, expected 20 in drop", occupancy, state));
    for (int i = 0; i < 4; i++)
      send(5, 20, 100 + 50 * i);
    wait_sources(2000);
    core_value(reg_drop_packets(5, 20), value);
    if (value != 4)
      fail($sformatf("DROP_PACKETS of port 5 queue 20 reads %0d, expected 4", value));

    // One-beat packets start every clk_half cycle, so each drop meets the counter write of the one before.
    note("one-beat packets to queue 20 back to back, then alternating with queue 36");
    for (int i = 0; i < 6; i++)
      send(5, 20, 20 + i);
    for (int i = 0; i < 8; i++)
      send(5, i % 2 == 0 ? 20 : 36, 24);
    wait_sources(2000);
    core_value(reg_drop_packets(5, 20), value);
    if (value != 14)
      fail($sformatf("DROP_PACKETS of port 5 queue 20 reads %0d after back-to-back drops, expected 14", value));

    note("queue 20 drained, admission keeps packets again");
    model.set_fate(20, core_cycle, FATE_ANY);
    egress('{20});
    wait_cycles(200);
    model.set_fate(20, core_cycle + admission_grace, FATE_KEEP);
    wait_cycles(admission_grace + 10);
    for (int i = 0; i < 4; i++)
      send(6, 20, 300);
    wait_sources(2000);

    check_rate_steps();
    own_class_thresholds();
    drain(10000);
    check_counters();
  endtask

  // Run: line_rate
  task automatic run_line_rate();
    int queues[$];
    int full_cells[$] = '{40, 41, 42, 43};
    int free = 0;
    note("full cells in queues 40 to 43 for the egress");
    for (int p = 0; p < 4; p++)
      send(p, full_cells[p], 9216);
    wait_sources(3000);
    wait_cycles(100);
    void'(queue_list(48, 16, 1, queues));
    fate_of(queues, 0, FATE_ANY);

    note("every port at exactly 100 Gb/s of 72-byte packets, egress streaming full cells");
    ready_watch = 1;
    egress(full_cells);
    for (int p = 0; p < NUM_PORTS; p++)
      stream(p, '{48 + p}, '{72}, 100.0);
    wait_cycles(600);

    note("every port at exactly 100 Gb/s of 1,500-byte packets, egress streaming their cells");
    for (int p = 0; p < NUM_PORTS; p++)
      stream(p, '{56 + p}, '{1500}, 100.0);
    egress(queues);
    wait_cycles(1500);

    // The egress backlog lasts long after buf_low clears, so port 0's cells are written under full-cell reads.
    note("port 0 alone at 1,500 bytes against the streaming egress");
    for (int p = 1; p < NUM_PORTS; p++)
      stream_on[p] = 0;
    wait_cycles(1200);

    // Empty the buffer first, so that buf_low does not drop the long packets at their start beats.
    stop_streams();
    wait_sources(2000);
    for (int i = 0; i < 40 && free < NUM_CELLS - 2 * NUM_PORTS; i++)
      read_free_count(free);
    if (free < NUM_CELLS - 2 * NUM_PORTS)
      fail($sformatf("FREE_COUNT reads %0d before the paced phase", free));
    note($sformatf("one 9,216-byte packet a port, paced at 100 Gb/s from FREE_COUNT %0d, egress streaming", free));
    for (int p = 0; p < NUM_PORTS; p++)
      stream_paced(p, '{48 + p}, '{9216}, 100.0);
    wait_cycles(100);
    stop_streams();
    wait_sources(2000);
    ready_watch = 0;
    drain(20000);
    check_counters();
    spill_load_case();
  endtask

  // Spill load at line rate. Classes 4 and 5 spill, as each of their queues holds one cell, class 6 drops,
  // as each of its queues holds one cell, and classes 2 and 3 stay on-chip. Port p sends half its packets to
  // spilling queues 8p + 4 and 8(p + 1) + 5, four in ten to its on-chip queues 8p + 2 and 8p + 3, and one in
  // ten to its dropping queue 8p + 6, and the egress requests the on-chip queues every cycle.
  localparam int LOAD_STALL_CYCLES = 2500;
  localparam int LOAD_SHORT_CYCLES = 3000;
  int load_spilling[$];
  int load_dropping[$];
  int load_onchip[$];

  function automatic void load_pattern(int port, ref int queues[$]);
    int s4 = 8 * port + 4;
    int s5 = 8 * ((port + 1) % NUM_PORTS) + 5;
    int o2 = 8 * port + 2;
    int o3 = 8 * port + 3;
    int d6 = 8 * port + 6;
    queues = '{s4, o2, s5, o3, s4, d6, s5, o2, s4, o3};
  endfunction

  // 37 lengths a port, a count prime to the pattern's 10, of 72 to 1,518 bytes, with short_share in ten
  // of them 72 bytes
  function automatic void load_lengths(int short_share, ref int lengths[$]);
    lengths.delete();
    for (int i = 0; i < 37; i++)
      lengths.push_back(random32() % 10 < short_share ? 72 : random_range(72, 1518));
  endfunction

  function automatic void load_streams(int short_share);
    for (int p = 0; p < NUM_PORTS; p++) begin
      int queues[$];
      int lengths[$];
      load_pattern(p, queues);
      load_lengths(short_share, lengths);
      stream_paced(p, queues, lengths, 100.0);
    end
  endfunction

  task automatic plug_spill_load();
    int plugs[$];
    note("spill load: classes 4 and 5 spill and class 6 drops from one cell, and each of their queues takes one");
    reg_write(reg_spill_floor(4), 0);
    reg_write(reg_spill_floor(5), 0);
    reg_write(reg_drop_floor(6), 0);
    wait_cycles(settings_grace);
    load_spilling.delete();
    load_dropping.delete();
    load_onchip.delete();
    for (int q = 0; q < NUM_QUEUES; q++)
      case (q % 8)
        2, 3: load_onchip.push_back(q);
        4, 5: load_spilling.push_back(q);
        6: load_dropping.push_back(q);
        default: ;
      endcase
    plugs = {load_spilling, load_dropping};
    spill_allow(load_spilling);
    fate_of(plugs, core_cycle, FATE_ANY);
    foreach (plugs[i])
      send(i % NUM_PORTS, plugs[i], 64);
    wait_sources(1000);
    wait_state(4, STATE_SPILL, 3 * SWEEP_CYCLES + 200);
    wait_state(61, STATE_SPILL, 3 * SWEEP_CYCLES + 200);
    wait_state(62, STATE_DROP, 3 * SWEEP_CYCLES + 200);
    wait_cycles(SWEEP_CYCLES);
    fate_of(load_spilling, core_cycle, FATE_OFFCHIP);
    fate_of(load_dropping, core_cycle, FATE_DROP);
  endtask

  // Spill packets of one port in [from_cycle, to_cycle): whole, cut short or missing, and in order
  function automatic void count_port_spill_packets(int port, longint from_cycle, longint to_cycle, output int sent,
                                                   output int whole, output int cut, output int missing);
    longint last_finish = -1;
    sent = 0;
    whole = 0;
    cut = 0;
    missing = 0;
    foreach (model.packets[port][i]) begin
      qbm_packet packet = model.packets[port][i];
      if (packet.start_cycle < from_cycle || packet.start_cycle >= to_cycle || !packet.closed ||
          !model.spill_ok[packet.queue])
        continue;
      sent++;
      if (!packet.seen) begin
        missing++;
        continue;
      end
      if (packet.path != PATH_SPILL)
        continue;
      if (packet.aborted)
        cut++;
      else
        whole++;
      if (packet.finish_cycle <= last_finish)
        fail($sformatf("%s left the spill port before an earlier spill packet of its port", packet.name()));
      last_finish = packet.finish_cycle;
    end
  endfunction

  // Spill packets of the ports below ports, summed
  function automatic void count_spill_packets(longint from_cycle, longint to_cycle, int ports, output int sent,
                                              output int whole, output int cut, output int missing);
    sent = 0;
    whole = 0;
    cut = 0;
    missing = 0;
    for (int p = 0; p < ports; p++) begin
      int port_sent;
      int port_whole;
      int port_cut;
      int port_missing;
      count_port_spill_packets(p, from_cycle, to_cycle, port_sent, port_whole, port_cut, port_missing);
      sent += port_sent;
      whole += port_whole;
      cut += port_cut;
      missing += port_missing;
    end
  endfunction

  // Default SPILL_LOW, never written in this run. One port, then two, send 72-byte packets at 100 Gb/s into
  // a spilling queue each and nothing else is sent: two ports offer 272 million cells a second against the
  // 281 million of the spill port, so every packet spills whole.
  task automatic default_spill_low_case();
    int targets[2] = '{4, 13};
    for (int ports = 1; ports <= 2; ports++) begin
      longint from_cycle = core_cycle;
      int sent;
      int whole;
      int cut;
      int missing;
      note($sformatf("default SPILL_LOW: %s at 100 Gb/s of 72-byte packets into spilling queues",
                     count_of(ports, "port")));
      for (int p = 0; p < ports; p++)
        stream_paced(p, '{targets[p]}, '{72}, 100.0);
      wait_cycles(700);
      stop_streams();
      wait_sources(400);
      wait_cycles(100);
      count_spill_packets(from_cycle, core_cycle, ports, sent, whole, cut, missing);
      note($sformatf("default SPILL_LOW, %s: %0d packets sent, %0d spilled whole, %0d cut, %0d dropped",
                     count_of(ports, "port"), sent, whole, cut, missing));
      if (sent == 0 || whole != sent)
        fail($sformatf("default SPILL_LOW, %s: only %0d of %0d packets spilled whole (%0d cut, %0d dropped)",
                       count_of(ports, "port"), whole, sent, cut, missing));
    end
  endtask

  // ready on every port over a stretch of the load, which must never fall
  longint load_low_from [NUM_PORTS];

  function automatic void load_watch_from();
    for (int p = 0; p < NUM_PORTS; p++)
      load_low_from[p] = ready_low[p];
  endfunction

  function automatic void load_watch_report(string label);
    string counts = "";
    longint total = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      counts = {counts, $sformatf(" %0d", ready_low[p] - load_low_from[p])};
      total += ready_low[p] - load_low_from[p];
    end
    note($sformatf("%s: clk_half cycles with portP_ready low, by port:%s", label, counts));
    if (total > 0)
      fail($sformatf("%s: portP_ready low in %0d watched clk_half cycles", label, total));
  endfunction

  task automatic stall_spill_load(string setting);
    string label = $sformatf("stalled spill port, SPILL_LOW %s", setting);
    note($sformatf("%s: spill_ready low for %0d clk_core cycles", label, LOAD_STALL_CYCLES));
    load_watch_from();
    wait_cycles(300);
    spill_hold_from = $realtime;
    spill_hold_to = $realtime + LOAD_STALL_CYCLES * period_ns;
    wait_cycles(LOAD_STALL_CYCLES + 300);
    load_watch_report(label);
  endtask

  // Spill load at line rate with spill_ready high. Port p sends to spilling queues 8p + 4 and 8(p + 1) + 5,
  // to its dropping queue 8p + 6 and to on-chip queues of classes 0 to 3 and 7, four in ten packets of 72
  // bytes, in one of three loads:
  //   turns: six in ten packets spill, each only while fewer than two ports are inside a spill packet
  //   two queues: two in ten spill, about 155 Gb/s of line rate offered to the spill port
  //   one queue: one in ten spills, about 77 Gb/s
  // A spill packet may be cut or discarded only where an even share of the lanes left its port
  // SHARE_LIMIT or more halves waiting while it was taken. Turns keep the share far below that, so under
  // turns every spill packet must come out whole.
  localparam int TURN_CYCLES = 8000;
  localparam int CAPACITY_CYCLES = 6000;

  typedef enum {LOAD_TURNS, LOAD_TWO_QUEUES, LOAD_ONE_QUEUE} capacity_load_t;
  int capacity_onchip[$];

  function automatic void capacity_pattern(int port, capacity_load_t load, ref int queues[$]);
    int row = 8 * port;
    int next_row = 8 * ((port + 1) % NUM_PORTS);
    case (load)
      LOAD_TURNS:
        queues = '{row + 4, row + 0, next_row + 5, row + 4, row + 1, next_row + 5, row + 6, row + 4, row + 2,
                   next_row + 5};
      LOAD_TWO_QUEUES:
        queues = '{row + 4, row + 0, row + 1, row + 2, next_row + 5, row + 3, row + 7, row + 6, next_row + 0,
                   next_row + 1};
      default:
        queues = '{row + 4, row + 0, row + 1, row + 2, row + 3, row + 3, row + 7, row + 6, next_row + 0,
                   next_row + 1};
    endcase
  endfunction

  function automatic void capacity_streams(capacity_load_t load);
    foreach (turn_queue[q])
      turn_queue[q] = q % 8 == 4 || q % 8 == 5;
    for (int p = 0; p < NUM_PORTS; p++) begin
      int next = (p + 1) % NUM_PORTS;
      int queues[$];
      int lengths[$];
      capacity_pattern(p, load, queues);
      load_lengths(4, lengths);
      turn_fallback[p] = '{8 * p, 8 * p + 1, 8 * p + 2, 8 * p + 3, 8 * p + 7, 8 * next + 0, 8 * next + 1};
      stream_paced(p, queues, lengths, 100.0);
    end
  endfunction

  // SPILL_TRUNCATIONS of a port and DROP_PACKETS of its two spilling queues
  task automatic read_spill_truncations(int port, output int truncations);
    logic [31:0] value;
    core_value(reg_port(port, 'h0C), value);
    truncations = value;
  endtask

  task automatic read_spill_drops(int port, output int drops);
    logic [31:0] value;
    core_value(reg_drop_packets(port, 8 * port + 4), value);
    drops = value;
    core_value(reg_drop_packets(port, 8 * ((port + 1) % NUM_PORTS) + 5), value);
    drops += value;
  endtask

  // On-chip packets of the load in [from_cycle, to_cycle): stored or dropped
  function automatic void count_capacity_onchip(longint from_cycle, longint to_cycle, output int sent,
                                                output int stored);
    sent = 0;
    stored = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      foreach (model.packets[p][i]) begin
        qbm_packet packet = model.packets[p][i];
        if (packet.start_cycle < from_cycle || packet.start_cycle >= to_cycle || !packet.closed ||
            model.spill_ok[packet.queue] || packet.queue % 8 == 6)
          continue;
        sent++;
        stored += packet.seen && packet.path == PATH_ONCHIP && !packet.aborted;
      end
  endfunction

  // Spill packets that may have been open at the top when the port decided the packet's fate. A packet is
  // open from the arrival of its first word, which follows its start beat, until its last word leaves for a
  // lane, which precedes its last half at the spill port. OPEN_LAG covers the path from the open count to
  // the port's decision.
  localparam int OPEN_LAG = 16;

  function automatic int open_bound(qbm_packet packet, longint from_cycle);
    int open = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      foreach (model.packets[p][i]) begin
        qbm_packet other = model.packets[p][i];
        if (other != packet && other.start_cycle >= from_cycle && other.start_cycle <= packet.start_cycle &&
            other.seen && other.path == PATH_SPILL && other.finish_cycle >= packet.start_cycle - OPEN_LAG)
          open++;
      end
    return open;
  endfunction

  // Ports inside a spill packet in each cycle of [from_cycle, to_cycle), as seen at the pins, where a port
  // is inside a packet from its start beat to its end beat
  function automatic void spill_occupancy(longint from_cycle, longint to_cycle, ref int occupancy[$]);
    occupancy.delete();
    for (longint c = from_cycle; c < to_cycle; c++)
      occupancy.push_back(0);
    for (int p = 0; p < NUM_PORTS; p++)
      foreach (model.packets[p][i]) begin
        qbm_packet packet = model.packets[p][i];
        longint first = packet.start_cycle > from_cycle ? packet.start_cycle : from_cycle;
        longint last = packet.closed && packet.end_cycle < to_cycle ? packet.end_cycle : to_cycle - 1;
        if (!model.spill_ok[packet.queue])
          continue;
        for (longint c = first; c <= last; c++)
          occupancy[c - from_cycle]++;
      end
  endfunction

  // Halves at the spill port that come from another port than the half before them in the same lane
  function automatic int lane_handovers();
    int previous [2] = '{-1, -1};
    int count = 0;
    foreach (half_log[i]) begin
      count += previous[half_log[i].lane] >= 0 && previous[half_log[i].lane] != half_log[i].port;
      previous[half_log[i].lane] = half_log[i].port;
    end
    return count;
  endfunction

  // Cut spill packets of a window against the even share, and the worst of them: the one whose port the
  // share left the fewest halves waiting
  typedef struct {
    int cut;
    int cut_within;
    int cut_beyond;
    int discarded_within;
    int discarded_beyond;
    int whole_beyond;
    real worst_figure;
    string worst;
  } share_tally_t;

  function automatic void clear_tally(ref share_tally_t tally);
    tally.cut = 0;
    tally.cut_within = 0;
    tally.cut_beyond = 0;
    tally.discarded_within = 0;
    tally.discarded_beyond = 0;
    tally.whole_beyond = 0;
    tally.worst_figure = 1.0e9;
    tally.worst = "";
  endfunction

  function automatic void add_tally(ref share_tally_t sum, input share_tally_t part);
    sum.cut += part.cut;
    sum.cut_within += part.cut_within;
    sum.cut_beyond += part.cut_beyond;
    sum.discarded_within += part.discarded_within;
    sum.discarded_beyond += part.discarded_beyond;
    sum.whole_beyond += part.whole_beyond;
    if (part.worst_figure < sum.worst_figure) begin
      sum.worst_figure = part.worst_figure;
      sum.worst = part.worst;
    end
  endfunction

  function automatic void report_tally(string label, share_tally_t tally);
    note($sformatf("%s: %s cut, %0d within the capacity and %0d beyond it; discarded whole %0d within and %0d beyond; %0d whole beyond it",
                   label, count_of(tally.cut, "spill packet"), tally.cut_within, tally.cut_beyond, tally.discarded_within, tally.discarded_beyond,
                   tally.whole_beyond));
    if (tally.cut > 0)
      note($sformatf("%s: worst cut %s", label, tally.worst));
  endfunction

  // Check one port's spill packets of a window against its counters and the share. A cut or a discard needs
  // the share to have left the port SHARE_LIMIT or more halves waiting while the packet was taken, and a
  // drop at admission needs open_limit packets that may have been open. Each missing packet must be
  // explained, as a discard or as a drop, within the counts that the registers give.
  function automatic void capacity_port(string label, int port, int open_limit, longint from_cycle,
                                        int truncated, int dropped, ref int totals[5], ref share_tally_t tally);
    int sent;
    int whole;
    int cut;
    int missing;
    int discarded;
    int must_discard = 0;
    int must_drop = 0;
    count_port_spill_packets(port, from_cycle, core_cycle, sent, whole, cut, missing);
    discarded = missing - dropped;
    if (truncated != cut + discarded)
      fail($sformatf("%s: port %0d SPILL_TRUNCATIONS +%0d for %0d cut, %0d missing, %0d dropped", label, port,
                     truncated, cut, missing, dropped));

    foreach (model.packets[port][i]) begin
      qbm_packet packet = model.packets[port][i];
      real figure;
      bit beyond;
      if (packet.start_cycle < from_cycle || packet.start_cycle >= core_cycle || !packet.closed ||
          !model.spill_ok[packet.queue])
        continue;
      figure = share_of(packet);
      beyond = figure >= SHARE_LIMIT;
      if (packet.seen) begin
        if (!packet.aborted) begin
          tally.whole_beyond += beyond;
          continue;
        end
        tally.cut++;
        tally.cut_beyond += beyond;
        tally.cut_within += !beyond;
        if (figure < tally.worst_figure) begin
          tally.worst_figure = figure;
          tally.worst = $sformatf("%s after %0d bytes on port %0d, the share leaving at most %0.2f halves waiting",
                                  packet.name(), packet.delivered, port, figure);
        end
        if (!beyond)
          fail($sformatf("%s: %s cut after %0d bytes on port %0d, within the capacity (the share left at most %0.2f halves waiting from cycle %0d to %0d)",
                         label, packet.name(), packet.delivered, port, figure, packet.start_cycle,
                         packet.end_cycle));
      end else begin
        bit open = open_bound(packet, from_cycle) >= open_limit;
        must_discard += beyond && !open;
        must_drop += open && !beyond;
        if (!beyond && !open)
          fail($sformatf("%s: %s missing, within the capacity (the share left at most %0.2f halves waiting) and with fewer than %0d open",
                         label, packet.name(), figure, open_limit));
      end
    end
    if (must_discard > discarded || must_drop > dropped)
      fail($sformatf("%s: port %0d has %0d spill packets missing, of which %0d only discarded and %0d only dropped, for %0d discarded and %0d dropped",
                     label, port, missing, must_discard, must_drop, discarded, dropped));
    totals[0] += sent;
    totals[1] += whole;
    totals[2] += cut;
    totals[3] += discarded;
    totals[4] += dropped;
  endfunction

  // Missing spill packets that the share model leaves out: all of a port's, where DROP_PACKETS counts every
  // one of them as dropped at admission, and none otherwise
  function automatic void skip_dropped(int port, longint from_cycle, int dropped);
    int missing = 0;
    foreach (model.packets[port][i]) begin
      qbm_packet packet = model.packets[port][i];
      missing += packet.start_cycle >= from_cycle && packet.closed && model.spill_ok[packet.queue] &&
                 !packet.seen;
    end
    if (missing == 0 || missing != dropped)
      return;
    foreach (model.packets[port][i]) begin
      qbm_packet packet = model.packets[port][i];
      if (packet.start_cycle >= from_cycle && packet.closed && model.spill_ok[packet.queue] && !packet.seen)
        share_skip[port][packet.seq] = 1;
    end
  endfunction

  // One window of a load from a quiet block
  task automatic capacity_window(capacity_load_t load, string setting, int open_limit, int cycles,
                                 ref int truncations[NUM_PORTS], ref int drops[NUM_PORTS],
                                 ref share_tally_t setting_tally);
    string label;
    longint from_cycle;
    int occupancy[$];
    int totals[5] = '{default: 0};
    int truncated [NUM_PORTS];
    int dropped [NUM_PORTS];
    share_tally_t tally;
    int onchip_sent;
    int onchip_stored;
    int target = NUM_CELLS - 2 * NUM_PORTS - load_spilling.size() - load_dropping.size();
    int free = 0;
    case (load)
      LOAD_TURNS: label = "spill two ports at a time";
      LOAD_TWO_QUEUES: label = "spill from two queues in ten";
      default: label = "spill from one queue in ten";
    endcase
    label = $sformatf("%s, SPILL_LOW %s", label, setting);
    note($sformatf("%s: every port at 100 Gb/s for %0d clk_core cycles, spill_ready high", label, cycles));
    load_watch_from();
    from_cycle = core_cycle;
    turns_on = load == LOAD_TURNS;
    turns_refused = 0;
    half_log.delete();
    half_logging = load == LOAD_TURNS;
    start_share_log();
    capacity_streams(load);
    wait_cycles(cycles);
    stop_streams();
    wait_sources(2000);
    turns_on = 0;
    wait_cycles(200);
    half_logging = 0;
    share_logging = 0;
    load_watch_report(label);

    // two ports at a time at the pins, and lanes that change hands
    if (load == LOAD_TURNS) begin
      int pairs = 0;
      int most = 0;
      int handovers = lane_handovers();
      spill_occupancy(from_cycle, core_cycle, occupancy);
      foreach (occupancy[c]) begin
        pairs += occupancy[c] == SPILL_TURNS;
        if (occupancy[c] > most)
          most = occupancy[c];
      end
      note($sformatf("%s: %0d spill slots sent on-chip for want of a turn, two ports inside spill packets in %0d of %0d cycles, %0d lane handovers",
                     label, turns_refused, pairs, occupancy.size(), handovers));
      if (most != SPILL_TURNS)
        fail($sformatf("%s: up to %0d ports inside spill packets at a time, expected %0d", label, most, SPILL_TURNS));
      if (handovers == 0)
        fail($sformatf("%s: the spill lanes never changed hands", label));
    end

    // read every port's counters, run the share over the window, then check each port's spill packets
    for (int p = 0; p < NUM_PORTS; p++) begin
      int value;
      read_spill_truncations(p, value);
      truncated[p] = value - truncations[p];
      truncations[p] = value;
      read_spill_drops(p, value);
      dropped[p] = value - drops[p];
      drops[p] = value;
      skip_dropped(p, from_cycle, dropped[p]);
    end
    run_share_model(from_cycle, core_cycle);
    clear_tally(tally);
    for (int p = 0; p < NUM_PORTS; p++)
      capacity_port(label, p, open_limit, from_cycle, truncated[p], dropped[p], totals, tally);
    note($sformatf("%s: %0d spill packets sent, %0d whole, %0d cut short, %0d discarded whole, %0d dropped",
                   label, totals[0], totals[1], totals[2], totals[3], totals[4]));
    report_tally(label, tally);
    add_tally(setting_tally, tally);
    if (totals[0] == 0)
      fail($sformatf("%s: no spill packet was sent", label));

    // Empty the on-chip queues before the next window, and leave the spilling and dropping queues their
    // cells. An on-chip packet counts as stored only once the egress has taken it.
    for (int i = 0; i < 60 && free < target; i++)
      read_free_count(free);
    if (free < target)
      fail($sformatf("%s: FREE_COUNT reads %0d after the load, expected %0d or more", label, free, target));
    wait_cycles(200);
    count_capacity_onchip(from_cycle, core_cycle, onchip_sent, onchip_stored);
    note($sformatf("%s: %0d on-chip packets sent, %0d stored, %0d dropped under buf_low", label, onchip_sent,
                   onchip_stored, onchip_sent - onchip_stored));
  endtask

  task automatic spill_capacity_case();
    int truncations [NUM_PORTS];
    int drops [NUM_PORTS];
    share_tally_t tally;
    int turn_cycles = TURN_CYCLES;
    int cycles = CAPACITY_CYCLES;
    int fates[$];
    void'($value$plusargs("turn_cycles=%d", turn_cycles));
    void'($value$plusargs("capacity_cycles=%d", cycles));
    capacity_onchip.delete();
    for (int q = 0; q < NUM_QUEUES; q++)
      if (q % 8 <= 3 || q % 8 == 7)
        capacity_onchip.push_back(q);

    // The on-chip share asks the egress for slightly more beats than one a cycle, so buf_low may drop
    // on-chip packets. Free their fate for the windows and restore it afterwards.
    foreach (capacity_onchip[i])
      fates.push_back(model.fate(capacity_onchip[i], core_cycle));
    fate_of(capacity_onchip, core_cycle, FATE_ANY);
    note("spill at line rate: every port at 100 Gb/s, some packets spill, one in ten drops, egress every cycle");
    ready_watch = 1;
    egress(capacity_onchip);
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_spill_truncations(p, truncations[p]);
      read_spill_drops(p, drops[p]);
    end
    clear_tally(tally);
    capacity_window(LOAD_TURNS, "0xD0 (reset value)", 6, turn_cycles, truncations, drops, tally);
    capacity_window(LOAD_TWO_QUEUES, "0xD0 (reset value)", 6, cycles, truncations, drops, tally);
    capacity_window(LOAD_ONE_QUEUE, "0xD0 (reset value)", 6, cycles, truncations, drops, tally);
    report_tally("spill at line rate, SPILL_LOW 0xD0 (reset value)", tally);

    reg_write(REG_SPILL_LOW, 32'hFF);
    wait_cycles(settings_grace);
    clear_tally(tally);
    capacity_window(LOAD_TURNS, "0xFF", 7, turn_cycles, truncations, drops, tally);
    capacity_window(LOAD_TWO_QUEUES, "0xFF", 7, cycles, truncations, drops, tally);
    report_tally("spill at line rate, SPILL_LOW 0xFF", tally);
    reg_write(REG_SPILL_LOW, 32'hD0);
    ready_watch = 0;
    egress_pause();
    wait_responses(200);
    foreach (capacity_onchip[i])
      model.set_fate(capacity_onchip[i], core_cycle, fates[i]);
    wait_cycles(settings_grace);
  endtask

  task automatic spill_load_case();
    longint from_cycle;
    int sent;
    int whole;
    int cut;
    int missing;
    int free_aborts = last_free_aborts;
    plug_spill_load();
    default_spill_low_case();
    spill_capacity_case();

    note("spill load: every port at 100 Gb/s of 72 to 1,518 bytes, half to spilling queues, egress every cycle");
    from_cycle = core_cycle;
    ready_watch = 1;
    egress(load_onchip);
    load_streams(0);
    stall_spill_load("0xD0 (reset value)");

    reg_write(REG_SPILL_LOW, 32'hFF);
    note("oversubscribed spill lanes: SPILL_LOW 0xFF, four in ten packets of 72 bytes, spill_ready high");
    load_streams(4);
    wait_cycles(settings_grace);
    load_watch_from();
    wait_cycles(LOAD_SHORT_CYCLES);
    load_watch_report("oversubscribed spill lanes, SPILL_LOW 0xFF");

    load_streams(0);
    stall_spill_load("0xFF");
    reg_write(REG_SPILL_LOW, 0);
    wait_cycles(settings_grace);
    stall_spill_load("0x00");
    stop_streams();
    wait_sources(4000);
    ready_watch = 0;
    reg_write(REG_SPILL_LOW, 32'hD0);
    wait_cycles(400);
    count_spill_packets(from_cycle, core_cycle, NUM_PORTS, sent, whole, cut, missing);
    note($sformatf("spill load: %0d spill packets sent, %0d spilled whole, %0d cut short, %0d missing", sent, whole,
                   cut, missing));
    drain(20000);
    check_counters();
    if (last_free_aborts != free_aborts)
      fail($sformatf("spill load: FREE_ABORTS rose by %0d, although every on-chip packet was kept",
                     last_free_aborts - free_aborts));
  endtask

  // Run: reset_alone
  function automatic bit jobs_done();
    for (int p = 0; p < NUM_PORTS; p++)
      if (jobs[p].size() > 0)
        return 0;
    return 1;
  endfunction

  // A read cut by rst_apb_n, idle block. rst_apb_n falls 10 to 60 ns into the access phase of a
  // QUEUE_STATUS read and stays low 2 pclk cycles, and the master drops psel and penable at the first pclk
  // edge of the reset, as the APB bus is idle in reset. Sets completed if the read ended before the reset.
  task automatic abandoned_read(logic [11:0] addr, realtime into, output bit completed);
    realtime access_edge;
    bit ready;
    bit pin;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
    @(posedge pclk);
    #(PCLK_DRIVE);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = addr;
    apb_pwdata = 0;
    @(posedge pclk);
    access_edge = $realtime;
    #(PCLK_DRIVE);
    apb_penable = 1;
    completed = 0;
    fork
      begin
        #(access_edge + into - $realtime);
        rst_apb_n = 0;
        repeat (2)
          @(posedge pclk);
        #(into - PCLK_PERIOD * $floor(into / PCLK_PERIOD));
        rst_apb_n = 1;
        apb_release_time = $realtime;
      end
      begin
        forever begin
          #(PCLK_SAMPLE - PCLK_DRIVE);
          ready = apb_pready;
          @(posedge pclk);
          pin = rst_apb_n;
          #(PCLK_DRIVE);
          if (!pin)
            break;
          if (ready) begin
            completed = 1;
            break;
          end
        end
        apb_psel = 0;
        apb_penable = 0;
        apb_free_at = $realtime;
      end
    join
    apb_busy = 0;
  endtask

  // A FREE_COUNT read set up 1.5 to 17.5 ns after rst_apb_n rises, in its first or second pclk cycle,
  // follows the cut read. It completes normally, after wait states at most, with 376 to 384 free cells, and never
  // with the late answer of the cut read.
  task automatic apb_reset_read_case();
    realtime offsets[4] = '{3.5, 5.5, 7.5, 9.5};
    int trials = 24;
    int early = 0;
    logic [31:0] value;
    bit ok;
    note("read after rst_apb_n: a QUEUE_STATUS read cut by rst_apb_n, then a FREE_COUNT read 0 to 20 ns after it");
    egress_pause();
    wait_responses(200);
    for (int i = 0; i < trials; i++) begin
      realtime into = 10.0 * (1 + i % 5) + offsets[(i / 4) % 4];
      int setup_edge = 1 + (i / 2) % 2;
      realtime setup_at;
      bit completed;
      // an extra read in every other trial leaves the read handshake in either phase
      if (i % 2 == 1)
        core_value(reg_queue_status(48), value);
      abandoned_read(reg_queue_status(40 + i % 8), into, completed);
      early += completed;
      setup_at = next_pclk_edge($realtime + 0.001) + PCLK_PERIOD * (setup_edge - 1) + PCLK_DRIVE;
      repeat (setup_edge - 1)
        @(posedge pclk);
      core_read(REG_FREE_COUNT, value, ok);
      if (!ok || !idle_free_count(value))
        fail($sformatf("read after rst_apb_n: QUEUE_STATUS cut %0.1f ns into its access phase, FREE_COUNT set up %0.1f ns after the rise returned %0d, pslverr %0d",
                       into, setup_at - apb_release_time, value, !ok));
      repeat (random_range(1, 4))
        @(posedge pclk);
    end
    note($sformatf("read after rst_apb_n: %0d trials, the QUEUE_STATUS read ended before the reset in %0d", trials,
                   early));
    if (early == trials)
      fail("read after rst_apb_n: no QUEUE_STATUS read was cut by the reset");
  endtask

  // Settings snapshot across a short core reset and rst_apb_n. BUF_LOW 1023 is written and rst_core_n falls
  // for 4 clk_core cycles 0 to 390 ns after the write, offsets over nearly two sweeps. A sweep and 8 pclk cycles
  // after the release admission must drop on-chip packets. rst_apb_n then returns BUF_LOW to 0x40, and a
  // sweep and 8 pclk cycles later admission must keep them again.
  task automatic snapshot_reset_case();
    int queue = 10;
    int dropped;
    logic [31:0] value;
    note("settings snapshot: BUF_LOW 1023 and rst_core_n after it, then rst_apb_n");
    fate_of('{queue}, core_cycle, FATE_ANY);
    for (int k = 0; k < 7; k++) begin
      realtime after_write = 65.0 * k;
      reg_write(REG_BUF_LOW, 1023);
      #(after_write);
      core_reset_pulse(4, random_fraction());
      wait_release(100);
      wait_cycles(settings_grace);
      for (int i = 0; i < 4; i++)
        send(0, queue, 20);
      wait_sources(400);
      core_value(reg_drop_packets(0, queue), value);
      dropped = value;
      if (dropped != 4)
        fail($sformatf("settings snapshot: rst_core_n %0.0f ns after writing BUF_LOW 1023, %0d of 4 packets dropped",
                       after_write, dropped));
      apb_reset_pulse(2, 5.0);
      wait_cycles(settings_grace);
      for (int i = 0; i < 4; i++)
        send(0, queue, 20);
      wait_sources(400);
      core_value(reg_drop_packets(0, queue), value);
      if (value != dropped)
        fail($sformatf("settings snapshot: rst_apb_n after BUF_LOW 1023 (rst_core_n %0.0f ns after the write), %0d of 4 packets dropped",
                       after_write, value - dropped));
    end
  endtask

  task automatic run_reset_alone();
    int queues[$];
    logic [31:0] data;
    bit error;
    int waits;
    realtime start;
    logic [31:0] value;
    bit ok;
    int must_drop = 0;
    int count_probes[$] = '{0, 44, 63};
    int all_queues[$];
    void'(queue_list(0, 8, 1, queues));
    void'(queue_list(0, NUM_QUEUES, 1, all_queues));
    egress(queues);
    for (int p = 0; p < 4; p++) begin
      stream_min[p] = 64;
      stream_max[p] = 700;
      stream(p, '{p, p + 4}, '{}, 30.0);
    end
    reg_write(REG_CONTROL, 5);
    reg_write(REG_SPILL_LOW, 32'h3F);
    wait_cycles(300);

    note("BUF_LOW 1023, so admission drops every new packet within one sweep");
    reg_write(REG_BUF_LOW, 1023);
    fate_of(queues, core_cycle, FATE_ANY);
    fate_of(queues, core_cycle + settings_grace, FATE_DROP);
    wait_cycles(settings_grace + 300);

    // Drop twice into each queue before the core reset. A counter that the reset leaves alone then holds
    // a value other than 0 from a start of zeros and from a start of all ones, where one drop would wrap
    // it to 0, so the final check sees it.
    note("every port drops two one-beat packets to each of the 64 queues");
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < NUM_PORTS; p++)
        for (int q = 0; q < NUM_QUEUES; q++)
          send(p, q, 20);
    for (int i = 0; i < 4000 && !jobs_done(); i++)
      tick();
    wait_cycles(100);

    // Ports 4 to 7 sent nothing before and dropped their packets on consecutive clk_half edges, so each
    // drop's counter write meets the next queue's read. Every counter must still hold exactly two.
    note("DROP_PACKETS of ports 4 to 7 after two back-to-back drops into each queue");
    for (int p = 4; p < NUM_PORTS; p++)
      foreach (count_probes[i]) begin
        core_value(reg_drop_packets(p, count_probes[i]), value);
        if (value != 2)
          fail($sformatf("DROP_PACKETS of port %0d queue %0d reads %0d after two drops, expected 2", p,
                         count_probes[i], value));
      end

    note("rst_core_n alone in mid-traffic, with APB accesses during it");
    fork
      core_reset_pulse(150, random_fraction());
    join_none
    wait (!rst_core_n);
    reg_write(REG_CONTROL, 4);
    if (rst_core_n)
      fail("the settings write did not fall inside the core reset");
    expect_reg(REG_BUF_LOW, 1023);
    core_read(REG_FREE_COUNT, value, ok);
    if (ok && !rst_core_n)
      fail("core read completed during rst_core_n");
    wait (rst_core_n);
    fate_of(queues, core_cycle, FATE_ANY);
    fate_of(queues, core_cycle + 24 + settings_grace, FATE_DROP);
    core_read(REG_FREE_COUNT, value, ok);
    note($sformatf("core read right after the release %s", ok ? "returned a value" : "ended with pslverr"));
    wait_release(100);
    expect_reg(REG_BUF_LOW, 1023);
    expect_reg(REG_CONTROL, 4);
    expect_reg(REG_SPILL_LOW, 32'h3F);
    wait_cycles(settings_grace + 600);

    // The final counter check reads every DROP_PACKETS counter that the model expects to count, so after
    // this second drop into every queue all 512 must match the model. A counter that the reset did not
    // clear reads one too many, and one that no longer counts reads 0.
    note("every port drops a one-beat packet to each of the 64 queues again");
    fate_of(all_queues, core_cycle, FATE_DROP);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int q = 0; q < NUM_QUEUES; q++)
        send(p, q, 20);
    for (int i = 0; i < 2000 && !jobs_done(); i++)
      tick();
    wait_cycles(100);

    note("rst_apb_n alone in mid-traffic, with a read on the bus during it");
    fork
      apb_reset_pulse(5, 6.0);
    join_none
    wait (!rst_apb_n);
    fate_of(queues, core_cycle, FATE_ANY);
    apb_access(0, REG_ID, 0, data, error, waits, start);
    if (error || data !== ID_VALUE)
      fail($sformatf("read of ID across rst_apb_n returned %h, pslverr %0d", data, error));
    if (!rst_apb_n || $realtime < apb_release_time)
      fail("read of ID completed during rst_apb_n");
    expect_reg(REG_BUF_LOW, 32'h40);
    expect_reg(REG_CONTROL, 3);
    expect_reg(REG_SPILL_LOW, 32'hD0);

    note("rst_apb_n again, then a write in the first pclk cycle after it");
    apb_reset_pulse(2, 6.0);
    apb_access(1, reg_drop_delay(0), 0, data, error, waits, start);
    if (error || waits > 3)
      fail($sformatf("write in the first pclk cycle after rst_apb_n: %0d wait states, pslverr %0d", waits, error));
    fate_of(queues, core_cycle + settings_grace, FATE_KEEP);
    wait_cycles(settings_grace + 600);
    stop_streams();
    drain(20000);
    for (int p = 0; p < NUM_PORTS; p++)
      foreach (model.packets[p][i])
        if (model.fate(model.packets[p][i].queue, model.packets[p][i].start_cycle) == FATE_DROP)
          must_drop++;
    note($sformatf("%0d packets had to be dropped after the core reset", must_drop));
    if (must_drop == 0)
      fail("no packet was sent while BUF_LOW 1023 was in use");
    check_counters();
    apb_reset_read_case();
    snapshot_reset_case();
  endtask

  // Run: reset_min
  task automatic wait_access_phase();
    while (!(apb_psel && apb_penable))
      tick();
  endtask

  task automatic wait_apb_idle(int limit);
    for (int i = 0; i < limit; i++) begin
      if (!apb_busy)
        return;
      @(posedge pclk);
    end
    fail("APB read never ended");
  endtask

  task automatic both_reset_pulse(real fraction, realtime apb_offset);
    fork
      core_reset_pulse(4, fraction);
      begin
        @(posedge clk_core);
        #(period_ns * fraction);
        rst_apb_n = 0;
        repeat (2)
          @(posedge pclk);
        #(apb_offset);
        rst_apb_n = 1;
        apb_release_time = $realtime;
      end
    join
  endtask

  task automatic settle_and_read();
    logic [31:0] value;
    bit ok;
    wait_release(100);
    #(4 * PCLK_PERIOD);
    core_read(REG_FREE_COUNT, value, ok);
    if (!ok || value > NUM_CELLS)
      fail($sformatf("core read after the reset returned %0d, pslverr %0d", value, !ok));
  endtask

  // Core reads across the settling of a core reset, idle block. One or two QUEUE_STATUS reads leave the
  // read handshake in either phase, rst_core_n is low for 4.0 ns (the minimum of 4 clk_core cycles), 200 ns
  // or 1,000 ns, and a FREE_COUNT read has its setup phase 0 to 30 ns after rst_core_n rises. That read
  // overlaps the time up to 3 pclk cycles after the release edge, so it ends with pslverr or with a count
  // held after the release, 376 to 384 free cells. A second read after that time completes normally with
  // such a count. Neither may take the late answer of an earlier read.
  int rise_read_errors = 0;
  int rise_read_values = 0;

  function automatic bit idle_free_count(logic [31:0] value);
    return value >= NUM_CELLS - NUM_PORTS && value <= NUM_CELLS;
  endfunction

  task automatic read_after_rise_trial(int status_reads, realtime low, realtime setup_after);
    logic [31:0] value;
    bit ok;
    realtime setup_at;
    realtime rise_at;
    realtime assert_at;
    string label;
    for (int i = 0; i < status_reads; i++)
      core_value(reg_queue_status(40 + i), value);
    setup_at = next_pclk_edge($realtime + low + setup_after + 8.0) + PCLK_DRIVE;
    rise_at = clear_of_core_edges(setup_at - setup_after);
    assert_at = clear_of_core_edges(rise_at - low);
    label = $sformatf("%s of QUEUE_STATUS, rst_core_n low %0.1f ns, FREE_COUNT setup %0.1f ns after the rise",
                      count_of(status_reads, "read"), rise_at - assert_at, setup_at - rise_at);
    fork
      begin
        #(assert_at - $realtime);
        assert_core_reset();
        #(rise_at - $realtime);
        release_core_reset();
      end
      begin
        // inside the pclk cycle before the setup phase, which apb_access starts at the next edge
        #(setup_at - PCLK_DRIVE - 5.0 - $realtime);
        core_read(REG_FREE_COUNT, value, ok);
      end
    join
    if (ok)
      rise_read_values++;
    else
      rise_read_errors++;
    if (ok && !idle_free_count(value))
      fail($sformatf("read after rise: %s: FREE_COUNT returned %0d without pslverr", label, value));
    wait_release(100);
    if ($realtime < core_read_ok_after)
      #(core_read_ok_after - $realtime);
    core_read(REG_FREE_COUNT, value, ok);
    if (!ok || !idle_free_count(value))
      fail($sformatf("read after rise: %s: the next FREE_COUNT read returned %0d, pslverr %0d", label, value, !ok));
  endtask

  task automatic read_after_rise_case();
    realtime lows[3] = '{4.0, 200.0, 1000.0};
    int steps[3] = '{7, 3, 1};
    logic [31:0] value;
    bit ok;
    note("read after rise: QUEUE_STATUS reads, rst_core_n, and a FREE_COUNT read set up 0 to 30 ns after its rise");
    egress_pause();
    wait_responses(200);
    core_read(REG_FREE_COUNT, value, ok);
    if (!ok || !idle_free_count(value))
      fail($sformatf("read after rise: idle FREE_COUNT reads %0d, pslverr %0d", value, !ok));
    foreach (lows[l])
      for (int reads = 1; reads <= 2; reads++)
        for (int k = 0; k < steps[l]; k++)
          read_after_rise_trial(reads, lows[l], 30.0 * (k + 0.5 * (reads - 1)) / steps[l]);
    note($sformatf("read after rise: the first read ended with pslverr %0d times and with a count %0d times",
                   rise_read_errors, rise_read_values));
  endtask

  // Core reads with pclk stopped through a core reset, idle block. A QUEUE_STATUS read, after a FREE_COUNT
  // read in every other trial, is the last request before pclk stops, so the read handshake is left in
  // either phase, and in one of them the APB side still holds that request at the release. rst_core_n is
  // low for the minimum of 4 clk_core cycles or for 300 cycles, and pclk restarts 30 to 500 ns after the
  // rise with the setup phase of a FREE_COUNT read already on the bus. That read falls in the two pclk
  // cycles in which the APB side takes the core reset, so it ends with pslverr or with 376 to 384 free
  // cells. Every read after it completes normally with its own register, FREE_COUNT or a QUEUE_STATUS of
  // 0. An answer to the held QUEUE_STATUS request would hand 0 to the next FREE_COUNT read.
  int stopped_read_errors = 0;
  int stopped_read_values = 0;

  task automatic stopped_pclk_trial(int reads, int low_cycles, realtime restart_after);
    logic [31:0] value;
    bit error;
    bit ok;
    int waits;
    realtime start;
    realtime rise_at;
    realtime restart_at;
    string label;
    if (reads == 2)
      core_value(REG_FREE_COUNT, value);
    core_value(reg_queue_status(40), value);
    label = $sformatf("%s before pclk stopped, rst_core_n low %0d cycles, pclk back %0.0f ns after the rise",
                      count_of(reads, "read"), low_cycles, restart_after);

    // stop pclk, then pulse rst_core_n
    pclk_stopped = 1;
    #(PCLK_PERIOD + 0.5);
    core_reset_pulse(low_cycles, random_fraction());
    rise_at = $realtime;

    // restart pclk under the setup phase of a FREE_COUNT read
    apb_setup_now = 1;
    fork
      apb_access(0, REG_FREE_COUNT, 0, value, error, waits, start);
      begin
        #(rise_at + restart_after - $realtime);
        restart_at = $realtime;
        pclk_stopped = 0;
      end
    join
    apb_setup_now = 0;
    if (start > restart_at + PCLK_PERIOD + 0.01)
      fail($sformatf("pclk stopped: %s: the first read began its access phase %0.1f ns after the restart", label,
                     start - restart_at));
    if (error)
      stopped_read_errors++;
    else
      stopped_read_values++;
    if (error && value !== 0)
      fail($sformatf("pclk stopped: %s: the first FREE_COUNT read returned %h with pslverr", label, value));
    if (!error && !idle_free_count(value))
      fail($sformatf("pclk stopped: %s: the first FREE_COUNT read returned %0d without pslverr", label, value));

    // every later read returns its own register
    core_read(REG_FREE_COUNT, value, ok);
    if (!ok || !idle_free_count(value))
      fail($sformatf("pclk stopped: %s: the next FREE_COUNT read returned %0d, pslverr %0d", label, value, !ok));
    core_read(reg_queue_status(41), value, ok);
    if (!ok || value != 0)
      fail($sformatf("pclk stopped: %s: QUEUE_STATUS of queue 41 returned %h, pslverr %0d", label, value, !ok));
    core_read(REG_FREE_COUNT, value, ok);
    if (!ok || !idle_free_count(value))
      fail($sformatf("pclk stopped: %s: the last FREE_COUNT read returned %0d, pslverr %0d", label, value, !ok));
  endtask

  task automatic stopped_pclk_case();
    int lows[2] = '{4, 300};
    realtime restarts[3] = '{30.0, 120.0, 500.0};
    note("pclk stopped: QUEUE_STATUS read, pclk stopped through rst_core_n, FREE_COUNT read as pclk restarts");
    egress_pause();
    wait_responses(200);
    foreach (lows[l])
      foreach (restarts[r])
        for (int reads = 1; reads <= 2; reads++)
          stopped_pclk_trial(reads, lows[l], restarts[r]);
    note($sformatf("pclk stopped: the first read ended with pslverr %0d times and with a count %0d times",
                   stopped_read_errors, stopped_read_values));
  endtask

  // Core reads that a core reset cuts. Cells are stored before each reset, so that FREE_COUNT reads fewer
  // than 376 before it and 376 to 384 after it. rst_core_n falls 2 to 57 ns after the setup phase of a
  // FREE_COUNT read, clear of the pclk edges, and stays low 4 to 12 clk_core cycles. A read that the reset
  // overlaps ends with pslverr or with a count held after the release, never with the count from before
  // the reset. The one exception is a read that completes at the first pclk edge after the assertion: its
  // pready was raised at the edge before, with the answer already there, and no pclk register can take it
  // back, so it may return the count from before the reset.
  int cut_read_errors = 0;
  int cut_read_values = 0;
  int cut_read_before = 0;
  int cut_read_answered = 0;

  task automatic cut_read_trial(realtime into, int cycles);
    logic [31:0] stored_count;
    logic [31:0] value;
    bit ok;
    realtime setup_at;
    realtime assert_at;
    realtime done_at;
    realtime first_edge;
    string label;
    for (int p = 0; p < 4; p++)
      send(p, 8 + p, 1024);
    wait_sources(400);
    wait_cycles(60);
    core_value(REG_FREE_COUNT, stored_count);
    if (idle_free_count(stored_count))
      fail($sformatf("cut read: FREE_COUNT reads %0d with 16 cells stored", stored_count));
    setup_at = next_pclk_edge($realtime + 8.0) + PCLK_DRIVE;
    assert_at = clear_of_core_edges(setup_at + into);
    label = $sformatf("rst_core_n %0.1f ns after the setup phase for %0d cycles", assert_at - setup_at, cycles);
    fork
      begin
        #(assert_at - $realtime);
        assert_core_reset();
        first_edge = next_pclk_edge($realtime);
        #(cycles * period_ns);
        release_core_reset();
      end
      begin
        #(setup_at - PCLK_DRIVE - 5.0 - $realtime);
        core_read(REG_FREE_COUNT, value, ok);
        done_at = $realtime - PCLK_DRIVE;
      end
    join
    if (done_at < assert_at)
      cut_read_before++;
    else if (ok && done_at < first_edge + 0.01 && value == stored_count)
      cut_read_answered++;
    else if (!ok)
      cut_read_errors++;
    else begin
      cut_read_values++;
      if (!idle_free_count(value))
        fail($sformatf("cut read: %s: FREE_COUNT returned %0d without pslverr %0.1f ns after the assertion (%0d before the reset)",
                       label, value, done_at - assert_at, stored_count));
    end
    wait_release(100);
    if ($realtime < core_read_ok_after)
      #(core_read_ok_after - $realtime);
    core_read(REG_FREE_COUNT, value, ok);
    if (!ok || !idle_free_count(value))
      fail($sformatf("cut read: %s: the next FREE_COUNT read returned %0d, pslverr %0d", label, value, !ok));
  endtask

  task automatic cut_read_case();
    int trials = 12;
    note("cut read: cells stored, then rst_core_n 0 to 60 ns into a FREE_COUNT read for 4 to 12 cycles");
    egress_pause();
    wait_responses(200);
    for (int p = 0; p < 4; p++)
      rate_gbps[p] = 0.0;
    for (int i = 0; i < trials; i++)
      cut_read_trial(2.0 + 5.0 * i, 4 + 4 * (i % 3));
    note($sformatf("cut read: %0d reads ended before the reset, %0d at its first pclk edge with the count from before, %0d with pslverr, %0d later without pslverr",
                   cut_read_before, cut_read_answered, cut_read_errors, cut_read_values));
  endtask

  task automatic run_reset_min();
    int queues[$] = '{0, 1, 2, 3};
    logic [31:0] value;
    bit ok;
    realtime read_start;
    int read_cycles;
    int read_pclks;
    fate_of(queues, 0, FATE_ANY);
    egress(queues);
    for (int p = 0; p < 2; p++) begin
      stream_min[p] = 64;
      stream_max[p] = 512;
      stream(p, queues, '{}, 20.0);
    end
    wait_cycles(200);
    read_start = $realtime;
    core_read(REG_FREE_COUNT, value, ok);
    read_cycles = int'($ceil(($realtime - read_start) / period_ns));
    read_pclks = int'($ceil(($realtime - read_start) / PCLK_PERIOD));
    note($sformatf("a core read takes %0d clk_core cycles (%0d pclk)", read_cycles, read_pclks));

    note("rst_core_n for 4 cycles at each clk_core cycle of a core read");
    for (int k = 0; k <= read_cycles; k++) begin
      wait_cycles(random_range(8, 30));
      fork
        core_read(REG_FREE_COUNT, value, ok);
      join_none
      wait_access_phase();
      wait_cycles(k);
      core_reset_pulse(4, random_fraction());
      wait_apb_idle(200);
      settle_and_read();
    end

    note("rst_apb_n for 2 pclk cycles at each pclk cycle of a core read");
    for (int k = 0; k <= read_pclks; k++) begin
      wait_cycles(random_range(8, 30));
      fork
        core_read(REG_FREE_COUNT, value, ok);
      join_none
      wait_access_phase();
      repeat (k)
        @(posedge pclk);
      apb_reset_pulse(2, 4.0 + 0.5 * (random32() % 10));
      wait_apb_idle(200);
      #(3 * PCLK_PERIOD);
      core_read(REG_FREE_COUNT, value, ok);
      if (!ok)
        fail("core read after rst_apb_n ended with pslverr");
    end

    note("both resets together at each clk_core cycle of a core read");
    for (int k = 0; k <= read_cycles; k++) begin
      wait_cycles(random_range(8, 30));
      fork
        core_read(REG_FREE_COUNT, value, ok);
      join_none
      wait_access_phase();
      wait_cycles(k);
      both_reset_pulse(random_fraction(), 4.0 + 0.5 * (random32() % 10));
      wait_apb_idle(200);
      settle_and_read();
    end

    note("settings across the resets");
    reg_write(REG_BUF_LOW, 100);
    core_reset_pulse(4, random_fraction());
    wait_release(100);
    expect_reg(REG_BUF_LOW, 100);
    apb_reset_pulse(2, 5.0);
    expect_reg(REG_BUF_LOW, 32'h40);
    stop_streams();
    drain(10000);
    check_counters();
    read_after_rise_case();
    stopped_pclk_case();
    cut_read_case();
  endtask

  // Run: reset_phase
  // The sweep leaves reset on the release edge with the other domains, so every visit, and the update it
  // sends, lands at the same cycle after every release. Queue 47 holds one cell from the release on and its
  // class drops from one cell, so its first visit sets drop. The specification gives no latency from a visit
  // to the ports, so the edge below is the one measured on the RTL.
  localparam int PHASE_QUEUE = 47;
  localparam int PHASE_FIRST_DROP = 212;

  task automatic sweep_phase_case(int length);
    int probes = 12;
    int stored = 0;
    int offset = -1;
    job_t job;
    fate_of('{PHASE_QUEUE}, core_cycle, FATE_ANY);
    core_reset_pulse(length, random_fraction());
    wait_release(60);

    // one cell in the queue, then one-word packets at every clk_half edge around the expected drop
    rate_gbps[0] = 0.0;
    rate_gbps[1] = 0.0;
    jobs[0].push_back(make_job(PHASE_QUEUE, 64));
    start_log[1].delete();
    start_logging = 1;
    for (int i = 0; i < probes; i++) begin
      job = make_job(PHASE_QUEUE, 16);
      job.not_before = release_cycle + PHASE_FIRST_DROP - probes;
      jobs[1].push_back(job);
    end
    wait_sources(1000);
    start_logging = 0;
    wait_cycles(60);

    // count the packets of port 1 that were stored
    responses.delete();
    log_responses = 1;
    for (int i = 0; i < probes + 2; i++)
      plan(PHASE_QUEUE, core_cycle + 2 + i);
    wait_responses(400);
    log_responses = 0;
    foreach (responses[i])
      if (!responses[i].empty && responses[i].port == 1)
        stored++;
    if (start_log[1].size() != probes) begin
      fail($sformatf("%0d of %0d start beats of port 1 were taken", start_log[1].size(), probes));
      return;
    end
    for (int i = 1; i < probes; i++)
      if (start_log[1][i] != start_log[1][i - 1] + 2)
        fail($sformatf("start beats of port 1 at cycles %0d and %0d are not on consecutive clk_half edges",
                       start_log[1][i - 1], start_log[1][i]));
    if (stored > 0 && stored < probes)
      offset = int'(start_log[1][stored] - release_cycle);
    note($sformatf("release edge at %0d: %0d of %0d packets stored, first drop %0d cycles after the release edge",
                   release_cycle, stored, probes, offset));
    if (offset != PHASE_FIRST_DROP)
      fail($sformatf("queue %0d first dropped a start beat %0d cycles after the release edge, expected %0d",
                     PHASE_QUEUE, offset, PHASE_FIRST_DROP));
  endtask

  // Every queue is in drop at the ports when rst_core_n is asserted. After the release each port sends
  // one-beat packets to queues 8k + p on its first eight clk_half edges, each before the first visit of
  // its queue (the first visit of queue q reaches the ports about 24 + 4q cycles after the release
  // edge), so each of them must find its queue on-chip from the reset.
  task automatic table_reset_case();
    int all_queues[$];
    int occupancy;
    int state;
    int epoch;
    int stored = 0;
    int status_probes[$] = '{0, 20, 57, 63};
    bit found [NUM_QUEUES];
    void'(queue_list(0, NUM_QUEUES, 1, all_queues));
    note("admission table: every class drops from one cell, and each of the 64 queues takes one cell");
    for (int c = 0; c < 8; c++)
      reg_write(reg_drop_floor(c), 0);
    wait_cycles(settings_grace);
    fate_of(all_queues, core_cycle, FATE_ANY);
    foreach (all_queues[q])
      send(q % NUM_PORTS, q, 64);
    wait_sources(2000);
    wait_cycles(2 * SWEEP_CYCLES);
    foreach (status_probes[i]) begin
      queue_status(status_probes[i], occupancy, state, epoch);
      if (state != STATE_DROP)
        fail($sformatf("admission table: queue %0d is in state %0d before the reset, expected drop",
                       status_probes[i], state));
    end

    note("admission table: rst_core_n, then a one-beat packet to every queue right after the release");
    fork
      core_reset_pulse(random_range(4, 20), random_fraction());
    join_none
    wait (!rst_core_n);
    fate_of(all_queues, core_cycle, FATE_KEEP);
    for (int p = 0; p < NUM_PORTS; p++) begin
      rate_gbps[p] = 0.0;
      for (int k = 0; k < 8; k++)
        send(p, 8 * k + p, 16);
    end
    wait (rst_core_n);
    wait_release(60);
    wait_sources(200);
    fate_of(all_queues, core_cycle, FATE_ANY);
    wait_cycles(100);

    // one pop of every queue
    responses.delete();
    log_responses = 1;
    foreach (all_queues[q])
      plan(q, core_cycle + 2 + q);
    wait_responses(400);
    log_responses = 0;
    foreach (responses[i])
      if (!responses[i].empty) begin
        found[responses[i].queue] = 1;
        stored++;
      end
    for (int q = 0; q < NUM_QUEUES; q++)
      if (!found[q])
        fail($sformatf("admission table: queue %0d dropped its first packet after the reset", q));
    note($sformatf("admission table: %0d of 64 first packets after the reset stored", stored));
    for (int c = 0; c < 8; c++)
      reg_write(reg_drop_floor(c), 16'hFFFF);
  endtask

  // Settings copy across rst_apb_n. Sweep k after a release starts 256k cycles after the release edge and
  // takes its snapshot within 8 pclk cycles (90 clk_core cycles), so rst_apb_n held from cycle 110 to 240 of
  // a sweep must not reach the spill floors that the clk_core family uses before the next sweep. Queues 37,
  // 45 and 53 of class 5 are visited in that time and must keep spilling until their next visits. The
  // visit times come from PHASE_FIRST_DROP, which was measured on the RTL.
  localparam int COPY_ASSERT = 110;
  localparam int COPY_RELEASE = 240;
  int copy_queues[$] = '{37, 45, 53};
  int copy_seq [3];

  function automatic longint visit_at(longint sweep_start, int queue);
    return sweep_start + PHASE_FIRST_DROP - 4 * (PHASE_QUEUE - queue);
  endfunction

  task automatic settings_copy_case();
    longint sweep_start;
    longint asserted;
    longint released;
    note("settings copy: class 5 spills from one cell, queues 37, 45 and 53 take one cell each");
    reg_write(REG_SPILL_LOW, 32'hFF);
    reg_write(reg_spill_floor(5), 0);
    wait_cycles(settings_grace);
    spill_allow(copy_queues);
    fate_of(copy_queues, core_cycle, FATE_ANY);
    foreach (copy_queues[i])
      send(5 + i, copy_queues[i], 64);
    wait_sources(400);
    foreach (copy_queues[i])
      wait_state(copy_queues[i], STATE_SPILL, 3 * SWEEP_CYCLES + 200);

    // queue a one-beat packet a queue for just after its visit in the next whole sweep
    sweep_start = release_cycle + SWEEP_CYCLES * ((core_cycle + 20 - release_cycle) / SWEEP_CYCLES + 1);
    foreach (copy_queues[i]) begin
      int port = 5 + i;
      int queue = copy_queues[i];
      job_t job = make_job(queue, 16);
      job.not_before = visit_at(sweep_start, queue) + 8;
      copy_seq[i] = next_seq[port];
      jobs[port].push_back(job);
      model.set_fate(queue, visit_at(sweep_start, queue) + 4, FATE_SPILL);
      model.set_fate(queue, visit_at(sweep_start + SWEEP_CYCLES, queue) - 4, FATE_ANY);
    end

    // assert and release clear of the APB master's drive and sample points
    while (core_cycle < sweep_start + COPY_ASSERT)
      tick();
    @(posedge pclk);
    #(5.0);
    rst_apb_n = 0;
    asserted = core_cycle - sweep_start;
    while (core_cycle < sweep_start + COPY_RELEASE)
      tick();
    @(posedge pclk);
    #(5.0);
    rst_apb_n = 1;
    apb_release_time = $realtime;
    released = core_cycle - sweep_start;
    note($sformatf("settings copy: rst_apb_n low from cycle %0d to %0d of the sweep that starts at %0d", asserted,
                   released, sweep_start));
    wait_sources(600);
    expect_reg(reg_spill_floor(5), 32'hFFFF);
  endtask

  // After the drain: each of the three packets was spilled whole.
  function automatic void check_settings_copy();
    string outcome = "";
    foreach (copy_queues[i]) begin
      qbm_packet packet;
      if (!model.by_seq[5 + i].exists(copy_seq[i])) begin
        fail($sformatf("settings copy: the packet to queue %0d was never sent", copy_queues[i]));
        continue;
      end
      packet = model.by_seq[5 + i][copy_seq[i]];
      outcome = {outcome, $sformatf(" queue %0d %s,", copy_queues[i], packet.seen ? model.path_name(packet.path) :
                                    "dropped")};
      if (!packet.seen || packet.path != PATH_SPILL)
        fail($sformatf("settings copy: queue %0d left spill in the sweep of rst_apb_n", copy_queues[i]));
    end
    note($sformatf("settings copy:%s", outcome));
  endfunction

  task automatic run_reset_phase();
    int onchip[$] = '{0, 2, 3, 4, 5, 6};
    note("class 1 spills once occupied, ports 6 and 7 feed queues 17 and 25");
    reg_write(reg_spill_floor(1), 0);
    wait_cycles(settings_grace);
    spill_allow('{17, 25});
    fate_of('{17, 25}, 0, FATE_ANY);
    egress(onchip);
    for (int p = 0; p < 6; p++)
      stream(p, onchip, '{64, 300, 1500, 72, 700}, 50.0);
    stream(6, '{17}, '{72, 500}, 40.0);
    stream(7, '{25}, '{256, 900}, 40.0);
    for (int phase = 0; phase < 4; phase++) begin
      int length = random_range(12, 20);
      wait_cycles(random_range(300, 500));
      while ((core_cycle + 1 - last_qtr_cycle) % 4 != phase)
        tick();
      note($sformatf("rst_core_n for %0d cycles from divider phase %0d", length, phase));
      core_reset_pulse(length, random_fraction());
      wait_release(60);
      note($sformatf("clocks restarted %0d cycles and release edge %0d cycles after rst_core_n rose",
                     restart_cycle - core_rise_cycle, release_cycle - core_rise_cycle));
    end
    wait_cycles(600);
    stop_streams();
    wait_sources(2000);
    egress_pause();
    wait_responses(200);

    note($sformatf("class 7 drops from one cell: the first drop of queue %0d after each release", PHASE_QUEUE));
    reg_write(reg_drop_floor(7), 0);
    sweep_phase_case(6);
    sweep_phase_case(17);
    reg_write(reg_drop_floor(7), 16'hFFFF);
    table_reset_case();
    settings_copy_case();
    drain(20000);
    check_counters();
    check_settings_copy();
  endtask

  // Run: spill_stall, the stall rounds of spill alone, unlisted since spill runs them too
  task automatic run_spill_stall();
    note("class 1 spills once a queue holds a cell");
    reg_write(reg_spill_floor(1), 0);
    wait_cycles(settings_grace);
    spill_allow(class1);
    fate_of(class1, 0, FATE_ANY);
    egress_pause();
    plug_spill_queues();
    stalled_spill_rounds();
    reg_write(reg_spill_floor(1), 16'hFFFF);
    drain(20000);
    check_counters();
  endtask

  // Run: line_rate_long, paced sources at 2,048 and 9,216 bytes, unlisted for its length. With +burst the
  // sources send each packet's beats back to back instead, which the interface does not cover above
  // 1,500 bytes, so ready is expected to fall.
  task automatic run_line_rate_long();
    int queues[$];
    int full_cells[$] = '{40, 41, 42, 43};
    int lengths[$] = '{2048, 9216};
    int spans[$] = '{1500, 3400};
    bit burst = $test$plusargs("burst");
    note("full cells in queues 40 to 43 for the egress");
    for (int p = 0; p < 4; p++)
      send(p, full_cells[p], 9216);
    wait_sources(3000);
    wait_cycles(100);
    void'(queue_list(48, 16, 1, queues));
    fate_of(queues, 0, FATE_ANY);
    ready_watch = 1;
    egress(full_cells);
    foreach (lengths[i]) begin
      string mode = "paced";
      if (burst)
        mode = "bursting";
      note($sformatf("every port %s at 100 Gb/s of %0d-byte packets, egress streaming full cells", mode,
                     lengths[i]));
      for (int p = 0; p < NUM_PORTS; p++)
        if (burst)
          stream(p, '{48 + 8 * i + p}, '{lengths[i]}, 100.0);
        else
          stream_paced(p, '{48 + 8 * i + p}, '{lengths[i]}, 100.0);
      wait_cycles(300);
      egress(queues);

      // count line bits at the pins, so that a source slower than line rate cannot pass unnoticed
      for (int p = 0; p < NUM_PORTS; p++)
        window_bits[p] = 0;
      window_from = core_cycle + 4;
      window_to = window_from + spans[i] - 8;
      wait_cycles(spans[i]);
      for (int p = 0; p < NUM_PORTS; p++) begin
        real rate = window_bits[p] / ((window_to - window_from) * period_ns);
        if (p == 0 || rate < 99.0 || rate > 101.0)
          note($sformatf("port %0d took %0.2f Gb/s of line rate", p, rate));
        if (rate < 99.0 || rate > 101.0)
          fail($sformatf("port %0d took %0.2f Gb/s, not 100 Gb/s", p, rate));
      end
      stop_streams();
      wait_sources(4000);
      egress(full_cells);
    end
    ready_watch = 0;
    drain(40000);
    check_counters();
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("churn_bytes=%d", churn_bytes));
    void'($value$plusargs("share_lane_rate=%f", share_lane_rate));
    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    core_drive = period_ns * 0.12;
    core_sample = period_ns * 0.30;
    settings_grace = SWEEP_CYCLES + int'($ceil(8 * PCLK_PERIOD / period_ns)) + 32;
    admission_grace = 2 * SWEEP_CYCLES + int'($ceil(8 * PCLK_PERIOD / period_ns)) + 32;
    time_limit = 120000.0 * period_ns;
    model = new();
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_data[p] = '0;
      port_bytes[p] = '0;
      port_queue[p] = '0;
      stream_min[p] = 64;
      stream_max[p] = 1518;
      last_start_cycle[p] = -1;
    end
    fork
      run_core_clock();
      run_pclk(1.37 + (seed % 7) * 0.71);
      run_thru_clock(0.61 + (seed % 5) * 0.043);
      run_core_agent();
      run_spill_agent();
      run_thru_agent();
      run_watchdog();
    join_none
    for (int p = 0; p < NUM_PORTS; p++) begin
      automatic int port = p;
      fork
        run_source(port);
      join_none
    end
    note($sformatf("clk_core period %0.3f ns, seed %0d", period_ns, seed));
    if ($value$plusargs("test_pins=%s", test_pin_path))
      fork
        run_test_pin_file(test_pin_path);
      join_none
    power_up();
    expect_reg(REG_ID, ID_VALUE);
    case (test_name)
      "workload": run_workload();
      "port_gbps": run_port_gbps();
      "hazards": run_hazards();
      "overlap": run_overlap();
      "free_low": run_free_low();
      "spill": run_spill();
      "epoch": run_epoch();
      "protocol": run_protocol();
      "line_rate": run_line_rate();
      "reset_alone": run_reset_alone();
      "reset_min": run_reset_min();
      "reset_phase": run_reset_phase();
      "line_rate_long": run_line_rate_long();
      "spill_stall": run_spill_stall();
      "spill_share": run_spill_share();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
