// Four-state reset testbench
`timescale 1ns/1ps

module qbm_fourstate_tb;

  localparam int  PORTS         = 8;
  localparam real CORE_HIGH     = 0.444;
  localparam real CORE_LOW      = 0.445;
  localparam real PCLK_HALF     = 5.0;
  localparam real THRU_HALF     = 0.5;
  localparam int  RELEASE_LIMIT = 24;
  localparam int  STOP_LIMIT    = 4;

  // pins
  reg                clk_core;
  reg                rst_core_n;
  reg                pclk;
  reg                rst_apb_n;
  reg                clk_thru;
  reg                scan_en;
  reg                test_mode;
  reg  [71:0]        scan_in;
  wire [71:0]        scan_out;
  reg  [PORTS-1:0]   port_valid;
  wire [PORTS-1:0]   port_ready;
  reg  [255:0]       port_data  [PORTS];
  reg  [PORTS-1:0]   port_start;
  reg  [PORTS-1:0]   port_end;
  reg  [5:0]         port_bytes [PORTS];
  reg  [5:0]         port_queue [PORTS];
  wire               clk_half_out;
  wire               clk_qtr_out;
  reg                deq_req_valid;
  wire               deq_req_ready;
  reg  [5:0]         deq_req_queue;
  wire               deq_valid;
  wire [511:0]       deq_data;
  wire               deq_sop;
  wire               deq_eop;
  wire               deq_abort;
  wire [6:0]         deq_bytes;
  wire [5:0]         deq_queue;
  wire [3:0]         deq_epoch;
  wire               deq_empty;
  wire               spill_valid;
  reg                spill_ready;
  wire [1023:0]      spill_data;
  wire [1:0]         spill_lane_valid;
  wire [11:0]        spill_queue;
  wire [5:0]         spill_port;
  wire [7:0]         spill_epoch;
  wire [1:0]         spill_sop;
  wire [1:0]         spill_eop;
  wire [1:0]         spill_abort;
  wire [13:0]        spill_bytes;
  reg  [319:0]       thru_in;
  wire [319:0]       thru_out;
  reg                apb_psel;
  reg                apb_penable;
  reg                apb_pwrite;
  reg  [11:0]        apb_paddr;
  reg  [31:0]        apb_pwdata;
  wire [31:0]        apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;

`define QBM_PORT(p) \
    .port``p``_valid (port_valid[p]), \
    .port``p``_ready (port_ready[p]), \
    .port``p``_data  (port_data[p]), \
    .port``p``_start (port_start[p]), \
    .port``p``_end   (port_end[p]), \
    .port``p``_bytes (port_bytes[p]), \
    .port``p``_queue (port_queue[p]),

  quillwort_bm dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .pclk             (pclk),
    .rst_apb_n        (rst_apb_n),
    .clk_thru         (clk_thru),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    `QBM_PORT(0)
    `QBM_PORT(1)
    `QBM_PORT(2)
    `QBM_PORT(3)
    `QBM_PORT(4)
    `QBM_PORT(5)
    `QBM_PORT(6)
    `QBM_PORT(7)
    .clk_half_out     (clk_half_out),
    .clk_qtr_out      (clk_qtr_out),
    .deq_req_valid    (deq_req_valid),
    .deq_req_ready    (deq_req_ready),
    .deq_req_queue    (deq_req_queue),
    .deq_valid        (deq_valid),
    .deq_data         (deq_data),
    .deq_sop          (deq_sop),
    .deq_eop          (deq_eop),
    .deq_abort        (deq_abort),
    .deq_bytes        (deq_bytes),
    .deq_queue        (deq_queue),
    .deq_epoch        (deq_epoch),
    .deq_empty        (deq_empty),
    .spill_valid      (spill_valid),
    .spill_ready      (spill_ready),
    .spill_data       (spill_data),
    .spill_lane_valid (spill_lane_valid),
    .spill_queue      (spill_queue),
    .spill_port       (spill_port),
    .spill_epoch      (spill_epoch),
    .spill_sop        (spill_sop),
    .spill_eop        (spill_eop),
    .spill_abort      (spill_abort),
    .spill_bytes      (spill_bytes),
    .thru_in          (thru_in),
    .thru_out         (thru_out),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  // watched clock branches, the forwarded pin last in each list
  wire [9:0] half_clocks = {clk_half_out, dut.u_cg_spine.gclk_half,
                            dut.u_cg_port7.gclk_half, dut.u_cg_port6.gclk_half,
                            dut.u_cg_port5.gclk_half, dut.u_cg_port4.gclk_half,
                            dut.u_cg_port3.gclk_half, dut.u_cg_port2.gclk_half,
                            dut.u_cg_port1.gclk_half, dut.u_cg_port0.gclk_half};
  wire [2:0] qtr_clocks = {clk_qtr_out, dut.u_cg_south.gclk_qtr, dut.u_cg_north.gclk_qtr};
  wire [11:0] group_resets = {dut.u_cg_south.rst_n, dut.u_cg_north.rst_n,
                              dut.u_cg_bank.rst_n, dut.u_cg_spine.rst_n,
                              dut.u_cg_port7.rst_n, dut.u_cg_port6.rst_n,
                              dut.u_cg_port5.rst_n, dut.u_cg_port4.rst_n,
                              dut.u_cg_port3.rst_n, dut.u_cg_port2.rst_n,
                              dut.u_cg_port1.rst_n, dut.u_cg_port0.rst_n};

  // release copies that gate ready and spill_valid at the pins
  wire [8:0] out_resets = {dut.u_cg_south.rst_out_n,
                           dut.u_cg_port7.rst_out_n, dut.u_cg_port6.rst_out_n,
                           dut.u_cg_port5.rst_out_n, dut.u_cg_port4.rst_out_n,
                           dut.u_cg_port3.rst_out_n, dut.u_cg_port2.rst_out_n,
                           dut.u_cg_port1.rst_out_n, dut.u_cg_port0.rst_out_n};
  reg  [8:0] out_resets_before;

  // admission table inputs of the partitions
  wire [PORTS-1:0] table_valid = {dut.u_port7.u_admission.adm_valid, dut.u_port6.u_admission.adm_valid,
                                  dut.u_port5.u_admission.adm_valid, dut.u_port4.u_admission.adm_valid,
                                  dut.u_port3.u_admission.adm_valid, dut.u_port2.u_admission.adm_valid,
                                  dut.u_port1.u_admission.adm_valid, dut.u_port0.u_admission.adm_valid};
  wire [11:0] table_fields [PORTS];
  assign table_fields[0] = {dut.u_port0.u_admission.adm_queue, dut.u_port0.u_admission.adm_state, dut.u_port0.u_admission.adm_epoch};
  assign table_fields[1] = {dut.u_port1.u_admission.adm_queue, dut.u_port1.u_admission.adm_state, dut.u_port1.u_admission.adm_epoch};
  assign table_fields[2] = {dut.u_port2.u_admission.adm_queue, dut.u_port2.u_admission.adm_state, dut.u_port2.u_admission.adm_epoch};
  assign table_fields[3] = {dut.u_port3.u_admission.adm_queue, dut.u_port3.u_admission.adm_state, dut.u_port3.u_admission.adm_epoch};
  assign table_fields[4] = {dut.u_port4.u_admission.adm_queue, dut.u_port4.u_admission.adm_state, dut.u_port4.u_admission.adm_epoch};
  assign table_fields[5] = {dut.u_port5.u_admission.adm_queue, dut.u_port5.u_admission.adm_state, dut.u_port5.u_admission.adm_epoch};
  assign table_fields[6] = {dut.u_port6.u_admission.adm_queue, dut.u_port6.u_admission.adm_state, dut.u_port6.u_admission.adm_epoch};
  assign table_fields[7] = {dut.u_port7.u_admission.adm_queue, dut.u_port7.u_admission.adm_state, dut.u_port7.u_admission.adm_epoch};
  wire [PORTS-1:0] words_out = {dut.u_port7.word_valid, dut.u_port6.word_valid, dut.u_port5.word_valid,
                                dut.u_port4.word_valid, dut.u_port3.word_valid, dut.u_port2.word_valid,
                                dut.u_port1.word_valid, dut.u_port0.word_valid};

  // run state
  integer errors;
  integer core_cycle;
  integer assert_cycle;
  integer rise_cycle;
  integer release_cycle;
  integer first_half_cycle;
  integer first_qtr_cycle;
  integer qtr_edges_before_release;
  integer last_qtr_cycle;
  integer seed;
  reg     released;
  reg     apb_released;
  reg     traffic_on;
  realtime last_core_rise;
  realtime last_core_fall;
  realtime half_rise [10];
  realtime qtr_rise [3];

  // what was checked
  integer core_resets;
  integer apb_resets;
  reg [3:0] reset_phases;
  integer release_edges;
  integer qtr_edges_checked;
  integer rate_cycles_checked;
  integer quiet_cycles_checked;
  integer known_samples;
  integer update_cycles_checked;
  integer updates_checked;
  integer updates_visible;
  integer beats_taken;
  integer requests_taken;
  integer deq_beats;
  integer spill_beats;
  integer apb_accesses;
  integer apb_errors_seen;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("fourstate: ERROR at %0.3f ns, cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= 20) begin
      $display("fourstate: testbench FAIL, stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // Icarus 13 returns 1 from $isunknown for some known values on this
  // design, so the parity of the bits is used instead.
  function automatic is_unknown(input [1023:0] value);
    is_unknown = (^value) === 1'bx;
  endfunction

  function automatic integer pick(input integer low, input integer high);
    pick = low + ({$random(seed)} % (high - low + 1));
  endfunction

  // clocks
  initial begin
    clk_core = 0;
    forever begin
      #(CORE_LOW) clk_core = 1;
      #(CORE_HIGH) clk_core = 0;
    end
  end

  initial begin
    pclk = 0;
    #1.37;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  initial begin
    clk_thru = 0;
    #0.21;
    forever #(THRU_HALF) clk_thru = ~clk_thru;
  end

  // record every rising edge of the watched clocks
  always @(posedge clk_core) begin
    last_core_rise = $realtime;
    core_cycle = core_cycle + 1;
  end

  genvar branch;
  generate
    for (branch = 0; branch < 10; branch++) begin : g_half_watch
      always @(posedge half_clocks[branch]) begin
        if (clk_core !== 1'b1)
          fail($sformatf("clk_half branch %0d rose while clk_core is %b", branch, clk_core));
        half_rise[branch] = $realtime;
      end
    end
    for (branch = 0; branch < 3; branch++) begin : g_qtr_watch
      always @(posedge qtr_clocks[branch]) begin
        if (clk_core !== 1'b1)
          fail($sformatf("clk_qtr branch %0d rose while clk_core is %b", branch, clk_core));
        qtr_rise[branch] = $realtime;
      end
    end
  endgenerate

  // Check in the low phase of clk_core, once every branch has settled.
  reg [9:0]  half_rose;
  reg [2:0]  qtr_rose;
  reg        half_since_rise;
  reg        in_release;

  always @(negedge clk_core) begin
    for (int i = 0; i < 10; i++)
      half_rose[i] = half_rise[i] > last_core_fall;
    for (int i = 0; i < 3; i++)
      qtr_rose[i] = qtr_rise[i] > last_core_fall;
    last_core_fall = $realtime;

    // check that every branch of a clock rises on one clk_core edge
    if (half_rose != 10'h000 && half_rose != 10'h3FF)
      fail($sformatf("clk_half branches rose apart (%b)", half_rose));
    if (qtr_rose != 3'b000 && qtr_rose != 3'b111)
      fail($sformatf("clk_qtr branches rose apart (%b)", qtr_rose));

    // check that every clk_qtr edge is a clk_half edge
    if (qtr_rose != 3'b000) begin
      if (qtr_rose[2] && !half_rose[9])
        fail("clk_qtr_out rose without clk_half_out");
      if (qtr_rose[0] && !half_rose[0])
        fail("clk_qtr rose without clk_half at the partitions");
      if (half_rose == 10'h3FF)
        qtr_edges_checked = qtr_edges_checked + 1;
      last_qtr_cycle = core_cycle;
    end

    // note the first divided edges after rst_core_n rises
    if (rst_core_n === 1'b1 && core_cycle > rise_cycle) begin
      if (half_rose[9] && first_half_cycle < 0)
        first_half_cycle = core_cycle;
      if (qtr_rose[2] && first_qtr_cycle < 0) begin
        first_qtr_cycle = core_cycle;
        $display("fourstate: first clk_half_out edge %0d and first clk_qtr_out edge %0d cycles after rst_core_n rose",
                 first_half_cycle - rise_cycle, first_qtr_cycle - rise_cycle);
      end
    end

    // From the first clk_qtr edge on, clk_half rises every second cycle and
    // clk_qtr every fourth, until the next assertion.
    if (rst_core_n === 1'b1 && first_qtr_cycle >= 0 && core_cycle > first_qtr_cycle) begin
      if (half_rose[9] != ((core_cycle - first_qtr_cycle) % 2 == 0))
        fail($sformatf("clk_half_out out of step %0d cycles after the first clk_qtr_out edge", core_cycle - first_qtr_cycle));
      if (qtr_rose[2] != ((core_cycle - first_qtr_cycle) % 4 == 0))
        fail($sformatf("clk_qtr_out out of step %0d cycles after its first edge", core_cycle - first_qtr_cycle));
      rate_cycles_checked = rate_cycles_checked + 1;
    end

    // check that the divided clocks stop within the limit and stay stopped
    if (rst_core_n === 1'b0 && core_cycle > assert_cycle + STOP_LIMIT) begin
      if (half_rose != 0 || qtr_rose != 0)
        fail($sformatf("a divided clock rose %0d cycles into the reset", core_cycle - assert_cycle));
      if (clk_half_out !== 1'b0 || clk_qtr_out !== 1'b0)
        fail($sformatf("forwarded clocks not stopped low (%b %b) in the reset", clk_half_out, clk_qtr_out));
    end

    // check that nothing moves from the assertion to the release edge
    if (in_release) begin
      if (port_ready !== 8'h00 || deq_req_ready !== 1'b0 || deq_valid !== 1'b0 || spill_valid !== 1'b0)
        fail($sformatf("ready or valid not low before the release: ready %b, deq_req_ready %b, deq_valid %b, spill_valid %b",
                       port_ready, deq_req_ready, deq_valid, spill_valid));
      if (core_cycle > assert_cycle + STOP_LIMIT) begin
        if ({deq_sop, deq_eop, deq_abort, deq_empty, spill_lane_valid} !== 6'b0)
          fail($sformatf("dequeue or spill flags not low before the release: %b",
                         {deq_sop, deq_eop, deq_abort, deq_empty, spill_lane_valid}));
        if (words_out !== 8'h00)
          fail($sformatf("partition words sent before the release: %b", words_out));
        quiet_cycles_checked = quiet_cycles_checked + 1;
      end

      // The clk_half flops keep their state while their clock is stopped,
      // and are cleared at the first clk_half edge of the release sequence.
      if (rst_core_n === 1'b1 && core_cycle > rise_cycle && half_rose[0])
        half_since_rise = 1;
      if (half_since_rise && table_valid !== 8'h00)
        fail($sformatf("admission update at the partitions before the release: %b", table_valid));
    end

    // count the clk_qtr edges before the release edge
    if (in_release && rst_core_n === 1'b1) begin
      if (qtr_rose[2] && core_cycle > rise_cycle)
        qtr_edges_before_release = qtr_edges_before_release + 1;
      if (core_cycle - rise_cycle > RELEASE_LIMIT + 2)
        fail($sformatf("no release edge %0d cycles after rst_core_n rose", core_cycle - rise_cycle));
    end

    out_resets_before = out_resets;

    // check that every clock group leaves reset on one edge
    if (core_cycle >= STOP_LIMIT && group_resets !== 12'h000 && group_resets !== 12'hFFF)
      fail($sformatf("clock group resets differ: %b", group_resets));
  end

  // Find the release edge just after the edge that loads ready high.
  always @(posedge clk_core) begin
    #0.05;
    if (in_release && rst_core_n === 1'b1 && port_ready[0] === 1'b1) begin
      release_cycle = core_cycle;
      in_release = 0;
      released = 1;
      release_edges = release_edges + 1;
      if (port_ready !== 8'hFF || deq_req_ready !== 1'b1)
        fail($sformatf("ready not loaded together at the release edge: %b %b", port_ready, deq_req_ready));
      if (qtr_rise[2] != last_core_rise || half_rise[9] != last_core_rise)
        fail("the release edge is not a clk_qtr_out edge");
      if (out_resets !== 9'h1FF || out_resets_before !== 9'h000)
        fail($sformatf("the release copies did not rise together at the release edge: %b before, %b after",
                       out_resets_before, out_resets));
      if (qtr_edges_before_release < 2)
        fail($sformatf("only %0d clk_qtr_out edges before the release edge", qtr_edges_before_release));
      if (release_cycle - rise_cycle > RELEASE_LIMIT)
        fail($sformatf("release edge %0d cycles after rst_core_n rose, limit %0d", release_cycle - rise_cycle, RELEASE_LIMIT));
      $display("fourstate: release edge %0d cycles after rst_core_n rose, %0d clk_qtr_out edges before it",
               release_cycle - rise_cycle, qtr_edges_before_release);
    end
  end

  // Sample the control outputs in both clock phases once the reset is over.
  task automatic check_known(input string where);
    if (!released)
      return;
    known_samples = known_samples + 1;
    if (is_unknown({port_ready, deq_req_ready, deq_valid, deq_sop, deq_eop, deq_abort, deq_empty,
                    spill_valid, spill_lane_valid, clk_half_out, clk_qtr_out}))
      fail($sformatf("control output unknown (%s): ready %b deq %b%b%b%b%b%b spill %b %b clocks %b %b", where,
                     port_ready, deq_req_ready, deq_valid, deq_sop, deq_eop, deq_abort, deq_empty,
                     spill_valid, spill_lane_valid, clk_half_out, clk_qtr_out));
    if (is_unknown(table_valid))
      fail($sformatf("admission update valid unknown at the partitions: %b", table_valid));
    if (deq_valid === 1'b1 && is_unknown({deq_bytes, deq_queue, deq_epoch}))
      fail("dequeue beat fields unknown");
  endtask

  always @(negedge clk_core) check_known("clk_core low");
  always @(posedge clk_core) begin
    #0.2;
    check_known("clk_core high");
  end

  always @(negedge pclk) begin
    if (apb_released && is_unknown({apb_pready, apb_pslverr}))
      fail($sformatf("APB response unknown: pready %b, pslverr %b", apb_pready, apb_pslverr));
    if (rst_apb_n === 1'b0 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b while rst_apb_n is low", apb_pready));
  end

  // Admission updates. The broadcast launches an update at a clk_qtr edge by
  // flipping its toggle with the fields held. The first clk_half edge after
  // it, two clk_core cycles later, loads the update at every partition's
  // table input for one clk_half cycle, and the edge that ends that cycle
  // writes the table.
  localparam int MAX_UPDATES = 64;
  reg        last_toggle;
  integer    update_launch [MAX_UPDATES];
  reg [11:0] update_fields [MAX_UPDATES];
  reg [5:0]  update_before [MAX_UPDATES][PORTS];
  integer    update_count;

  always @(negedge clk_core) begin
    integer lands;
    reg [11:0] expected;
    lands = -1;
    if (released && core_cycle > release_cycle && rst_core_n === 1'b1) begin
      if (dut.u_adm_broadcast.update_toggle !== last_toggle) begin
        if (!qtr_rose[0])
          fail("the admission toggle flipped off a clk_qtr edge");
        update_launch[update_count % MAX_UPDATES] = core_cycle;
        update_fields[update_count % MAX_UPDATES] = {dut.u_adm_broadcast.held_queue,
                                                     dut.u_adm_broadcast.held_state,
                                                     dut.u_adm_broadcast.held_epoch};
        update_count = update_count + 1;
      end
      for (int i = 0; i < update_count && i < MAX_UPDATES; i++) begin
        if (core_cycle - update_launch[i] == 2 || core_cycle - update_launch[i] == 3) begin
          lands = i;
          expected = update_fields[i];
        end
      end
      if (lands < 0 && table_valid !== 8'h00)
        fail($sformatf("admission update at the partitions outside its cycle: %b", table_valid));
      if (lands >= 0) begin
        if (table_valid !== 8'hFF)
          fail($sformatf("admission update launched at cycle %0d missing at partitions %b in cycle %0d",
                         update_launch[lands], ~table_valid, core_cycle));
        for (int p = 0; p < PORTS; p++)
          if (table_fields[p] !== expected)
            fail($sformatf("partition %0d table input %h, expected %h", p, table_fields[p], expected));
      end
      update_cycles_checked = update_cycles_checked + 1;
    end else begin
      update_count = 0;
    end
    last_toggle = dut.u_adm_broadcast.update_toggle;
  end

  // read a table entry of one partition
  function automatic [5:0] table_entry(input integer port, input [5:0] queue);
    case (port)
      0: table_entry = {dut.u_port0.u_admission.table_state[queue], dut.u_port0.u_admission.table_epoch[queue]};
      1: table_entry = {dut.u_port1.u_admission.table_state[queue], dut.u_port1.u_admission.table_epoch[queue]};
      2: table_entry = {dut.u_port2.u_admission.table_state[queue], dut.u_port2.u_admission.table_epoch[queue]};
      3: table_entry = {dut.u_port3.u_admission.table_state[queue], dut.u_port3.u_admission.table_epoch[queue]};
      4: table_entry = {dut.u_port4.u_admission.table_state[queue], dut.u_port4.u_admission.table_epoch[queue]};
      5: table_entry = {dut.u_port5.u_admission.table_state[queue], dut.u_port5.u_admission.table_epoch[queue]};
      6: table_entry = {dut.u_port6.u_admission.table_state[queue], dut.u_port6.u_admission.table_epoch[queue]};
      default: table_entry = {dut.u_port7.u_admission.table_state[queue], dut.u_port7.u_admission.table_epoch[queue]};
    endcase
  endfunction

  // Check every partition's table entry: unchanged until the edge that ends
  // the update's clk_half cycle, and written at that edge.
  always @(negedge clk_core) begin
    for (int i = 0; i < update_count && i < MAX_UPDATES; i++) begin
      if (released && rst_core_n === 1'b1) begin
        for (int p = 0; p < PORTS; p++) begin
          if (core_cycle - update_launch[i] == 1)
            update_before[i][p] = table_entry(p, update_fields[i][11:6]);
          if (core_cycle - update_launch[i] == 3 && table_entry(p, update_fields[i][11:6]) !== update_before[i][p])
            fail($sformatf("partition %0d wrote queue %0d before the end of its update's cycle", p, update_fields[i][11:6]));
          if (core_cycle - update_launch[i] == 4 && table_entry(p, update_fields[i][11:6]) !== update_fields[i][5:0])
            fail($sformatf("partition %0d did not write queue %0d at the end of its update's cycle", p, update_fields[i][11:6]));
        end
        if (core_cycle - update_launch[i] == 4) begin
          if (!half_rose[0])
            fail("no clk_half edge at the end of an update's cycle");
          updates_checked = updates_checked + 1;
          if (update_before[i][0] !== update_fields[i][5:0])
            updates_visible = updates_visible + 1;
        end
      end
    end
  end

  // Port sources, driven from clk_half_out, on class 0 queues except ports
  // 6 and 7 on class 1. A source drops its open packet at a reset and
  // starts again with a start beat.
  generate
    for (branch = 0; branch < PORTS; branch++) begin : g_source
      integer beats_left;
      integer beats_total;
      integer queue;
      integer gap;
      reg     restart;
      initial begin
        port_valid[branch] = 0;
        port_start[branch] = 0;
        port_end[branch] = 0;
        port_data[branch] = '0;
        port_bytes[branch] = 0;
        port_queue[branch] = 0;
        beats_left = 0;
        beats_total = 0;
        gap = 0;
        restart = 0;
      end

      always @(negedge rst_core_n) restart = 1;

      always @(posedge clk_half_out) begin
        if (port_valid[branch] === 1'b1 && port_ready[branch] === 1'b1) begin
          beats_taken = beats_taken + 1;
          beats_left = beats_left - 1;
          if (beats_left == 0)
            gap = pick(0, 6);
        end
        #0.1;
        if (restart) begin
          beats_left = 0;
          restart = 0;
        end
        if (!traffic_on || in_release) begin
          port_valid[branch] = 0;
        end else if (beats_left == 0 && gap > 0) begin
          gap = gap - 1;
          port_valid[branch] = 0;
        end else begin
          if (beats_left == 0) begin
            beats_total = pick(1, 12);
            beats_left = beats_total;
            queue = (branch >= 6) ? 1 + 8 * pick(0, 2) : 8 * pick(0, 3);
          end
          port_valid[branch] = 1;
          port_start[branch] = beats_left == beats_total;
          port_end[branch] = beats_left == 1;
          port_bytes[branch] = (beats_left == 1) ? pick(1, 32) : 32;
          port_queue[branch] = queue;
          port_data[branch] = {8{$random(seed)}};
        end
      end
    end
  endgenerate

  // dequeue requests on the class 0 queues, from clk_core
  always @(posedge clk_core) begin
    if (deq_req_valid === 1'b1 && deq_req_ready === 1'b1)
      requests_taken = requests_taken + 1;
    if (deq_valid === 1'b1)
      deq_beats = deq_beats + 1;
    #0.1;
    deq_req_valid = traffic_on && !in_release && (pick(0, 7) == 0);
    deq_req_queue = pick(0, 3) * 8;
  end

  // spill port with ready set at random, from clk_qtr_out
  always @(posedge clk_qtr_out) begin
    if (spill_valid === 1'b1 && spill_ready === 1'b1)
      spill_beats = spill_beats + 1;
    #0.1;
    spill_ready = pick(0, 3) != 0;
  end

  always @(posedge clk_thru) begin
    #0.1;
    thru_in = {10{$random(seed)}};
  end

  // APB accesses
  task automatic apb_access(input reg write, input [11:0] address, input [31:0] wdata,
                            output [31:0] rdata, output reg slverr);
    integer waits;
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits = waits + 1;
      if (waits > 100) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    if (!write && slverr === 1'b0 && is_unknown(rdata))
      fail($sformatf("APB read of %h returned %h", address, rdata));
    apb_accesses = apb_accesses + 1;
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_expect(input [11:0] address, input [31:0] expected);
    reg [31:0] value;
    reg        slverr;
    apb_access(0, address, 0, value, slverr);
    if (slverr !== 1'b0 || value !== expected)
      fail($sformatf("APB read of %h gave %h with pslverr %b, expected %h", address, value, slverr, expected));
  endtask

  task automatic apb_write(input [11:0] address, input [31:0] value);
    reg [31:0] unused;
    reg        slverr;
    apb_access(1, address, value, unused, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("APB write of %h to %h gave pslverr %b", value, address, slverr));
  endtask

  reg apb_loop_on;

  initial begin
    reg [31:0] value;
    reg        slverr;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    wait (apb_loop_on === 1'b1);
    forever begin
      apb_expect(12'h000, 32'h5142_4D01);
      apb_expect(12'h004, 32'h0001_800C);
      apb_access(0, 12'h014, 0, value, slverr);
      if (slverr === 1'b1)
        apb_errors_seen = apb_errors_seen + 1;
      apb_access(0, 12'h100 + 4 * pick(0, 3) * 8, 0, value, slverr);
      if (slverr === 1'b1)
        apb_errors_seen = apb_errors_seen + 1;
    end
  end

  // release rst_core_n and wait for the release edge
  task automatic core_release();
    #(0.1 + 0.6 * pick(0, 9) / 10.0);
    half_since_rise = 0;
    first_half_cycle = -1;
    first_qtr_cycle = -1;
    rst_core_n = 1;
    rise_cycle = core_cycle;
    wait (released === 1'b1);
    core_resets = core_resets + 1;
  endtask

  // assert rst_core_n in mid-traffic at a given phase of the divider
  task automatic core_reset(input [1:0] target, input integer length);
    @(negedge clk_core);
    while (dut.u_clock_gen.phase !== target)
      @(negedge clk_core);
    #0.1;
    $display("fourstate: rst_core_n asserted at divider phase %0d, %0d cycles after a clk_qtr_out edge, for %0d cycles",
             dut.u_clock_gen.phase, core_cycle - last_qtr_cycle, length);
    if (dut.u_clock_gen.phase !== target)
      fail("the reset missed its divider phase");
    else
      reset_phases[target] = 1'b1;
    rst_core_n = 0;
    assert_cycle = core_cycle;
    released = 0;
    in_release = 1;
    qtr_edges_before_release = 0;
    repeat (length) @(posedge clk_core);
    core_release();
  endtask

  initial begin
    errors = 0;
    core_cycle = 0;
    core_resets = 0;
    apb_resets = 0;
    reset_phases = 4'b0000;
    release_edges = 0;
    qtr_edges_checked = 0;
    rate_cycles_checked = 0;
    quiet_cycles_checked = 0;
    known_samples = 0;
    update_cycles_checked = 0;
    updates_checked = 0;
    updates_visible = 0;
    beats_taken = 0;
    requests_taken = 0;
    deq_beats = 0;
    spill_beats = 0;
    apb_accesses = 0;
    apb_errors_seen = 0;
    update_count = 0;
    last_qtr_cycle = 0;
    first_half_cycle = -1;
    first_qtr_cycle = -1;
    rise_cycle = 0;
    last_core_rise = 0;
    last_core_fall = 0;
    for (int i = 0; i < 10; i++) half_rise[i] = -1;
    for (int i = 0; i < 3; i++) qtr_rise[i] = -1;
    released = 0;
    apb_released = 0;
    traffic_on = 0;
    apb_loop_on = 0;
    seed = 32'h51424D01;
    if ($value$plusargs("seed=%d", seed))
      $display("fourstate: seed %0d", seed);
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    deq_req_valid = 0;
    deq_req_queue = 0;
    spill_ready = 0;
    thru_in = '0;

    // power up with both resets asserted and every register unknown
    $display("fourstate: power-up with both resets asserted");
    rst_core_n = 0;
    rst_apb_n = 0;
    assert_cycle = 0;
    in_release = 1;
    qtr_edges_before_release = 0;
    repeat (12) @(posedge clk_core);
    rst_apb_n = 1;
    core_release();
    repeat (2) @(posedge pclk);
    #0.5;
    apb_released = 1;
    $display("fourstate: power-up reset released at cycle %0d", release_cycle);

    // Class 1 spills once occupied, and class 0 drops above four cells, so
    // that the estimator sends updates.
    apb_write(12'h03C, 32'h0);
    apb_write(12'h024, 32'h4);
    apb_loop_on = 1;
    traffic_on = 1;
    repeat (300) @(posedge clk_core);

    // reset the core at the four divider phases, the minimum length first
    core_reset(0, 4);
    repeat (pick(200, 300)) @(posedge clk_core);
    core_reset(1, 7);
    repeat (pick(200, 300)) @(posedge clk_core);
    core_reset(2, 11);
    repeat (pick(200, 300)) @(posedge clk_core);
    core_reset(3, 17);
    repeat (pick(200, 300)) @(posedge clk_core);

    // reset APB in mid-access
    @(posedge apb_penable);
    #2.3;
    $display("fourstate: rst_apb_n asserted for 2 pclk cycles during an access");
    rst_apb_n = 0;
    apb_released = 0;
    repeat (2) @(posedge pclk);
    #3.1;
    rst_apb_n = 1;
    repeat (2) @(posedge pclk);
    #0.5;
    apb_released = 1;
    apb_resets = apb_resets + 1;
    repeat (600) @(posedge clk_core);

    traffic_on = 0;
    repeat (50) @(posedge clk_core);

    // report what was checked
    $display("fourstate: resets: %0d of rst_core_n with power-up, asserted at divider phases %b (3 to 0), %0d of rst_apb_n in an access",
             core_resets, reset_phases, apb_resets);
    $display("fourstate: clocks: %0d release edges, %0d clk_qtr edges with clk_half on all ten branches, %0d cycles at the divided rates",
             release_edges, qtr_edges_checked, rate_cycles_checked);
    $display("fourstate: admission: %0d cycles checked at the table inputs, %0d updates written in all eight partitions at the end of their clk_half cycle, %0d of them changed the table",
             update_cycles_checked, updates_checked, updates_visible);
    $display("fourstate: outputs: %0d samples after a release with no control output unknown, %0d reset cycles with every ready, valid and flag low",
             known_samples, quiet_cycles_checked);
    $display("fourstate: traffic: %0d beats taken, %0d requests, %0d dequeue beats, %0d spill beats, %0d APB accesses (%0d core reads with pslverr)",
             beats_taken, requests_taken, deq_beats, spill_beats, apb_accesses, apb_errors_seen);
    if (reset_phases != 4'b1111 || release_edges != 5 || qtr_edges_checked == 0 || updates_visible == 0 ||
        known_samples == 0 || quiet_cycles_checked == 0 || beats_taken == 0 || requests_taken == 0 ||
        deq_beats == 0 || spill_beats == 0 || apb_accesses == 0)
      fail("the run exercised too little to judge");
    if (errors == 0)
      $display("fourstate: testbench PASS");
    else
      $display("fourstate: testbench FAIL, %0d errors", errors);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #20000;
    fail("time limit reached");
    $display("fourstate: testbench FAIL, time limit");
    $finish;
  end

endmodule
