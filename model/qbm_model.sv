// Quillwort-BM reference model
package qbm_model_pkg;
  import qbm_pkg::*;

  localparam int PATH_ONCHIP = 0;
  localparam int PATH_SPILL  = 1;

  // packet fates that a test can demand for a queue from a given cycle on
  localparam int FATE_ANY  = 0;
  localparam int FATE_KEEP = 1;
  localparam int FATE_DROP = 2;
  // kept, except that packets are dropped while a switch of the queue waits in drop
  localparam int FATE_SWITCH = 3;
  // spilled or dropped, never stored on-chip
  localparam int FATE_OFFCHIP = 4;
  // spilled whole
  localparam int FATE_SPILL = 5;

  localparam logic [4:0] TAG_MARK = 5'b10110;

  // Payload of packet seq from a port: bytes 0 to 3 carry a tag, the rest a hash of the offset.
  function automatic logic [31:0] packet_tag(int port, int seq);
    logic [2:0] port_bits;
    logic [23:0] seq_bits;
    port_bits = port[2:0];
    seq_bits = seq[23:0];
    return {TAG_MARK, port_bits, seq_bits};
  endfunction

  function automatic logic [7:0] payload_byte(int port, int seq, int offset);
    logic [31:0] tag;
    logic [31:0] hash;
    if (offset < 4) begin
      tag = packet_tag(port, seq);
      return tag[8*offset +: 8];
    end
    hash = seq * 32'h9E37_79B1 + offset * 32'h85EB_CA77 + port * 32'hC2B2_AE3D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 13);
    return hash[7:0];
  endfunction

  function automatic logic [255:0] beat_payload(int port, int seq, int beat);
    logic [255:0] data;
    for (int i = 0; i < 32; i++)
      data[8*i +: 8] = payload_byte(port, seq, 32 * beat + i);
    return data;
  endfunction

  class qbm_packet;
    int port;
    int seq;
    int queue;
    int bytes;
    longint start_cycle;
    longint end_cycle;
    bit closed;
    bit seen;
    bit complete;
    bit aborted;
    int path;
    int epoch;
    int delivered;
    int cells_out;
    longint first_request;
    longint last_request;
    longint finish_cycle;

    function new(int port, int seq, int queue, longint cycle);
      this.port = port;
      this.seq = seq;
      this.queue = queue;
      this.start_cycle = cycle;
      this.end_cycle = -1;
      this.path = -1;
      this.first_request = -1;
      this.last_request = -1;
      this.finish_cycle = -1;
    endfunction

    function string name();
      return $sformatf("packet %0d.%0d (queue %0d, %0d bytes)", port, seq, queue, bytes);
    endfunction
  endclass

  // QUEUE_STATUS of a queue as the bench polled it
  typedef struct {
    longint cycle;
    int state;
    int epoch;
    bit pending;
  } status_sample_t;

  class qbm_model;
    int errors;
    int max_reports = 40;
    longint now;

    // receive side
    qbm_packet open_packet[NUM_PORTS];
    qbm_packet packets[NUM_PORTS][$];
    qbm_packet by_seq[NUM_PORTS][int];
    int protocol_errors[NUM_PORTS];
    longint beats_taken[NUM_PORTS];

    // output side
    qbm_packet egress_packet[NUM_QUEUES];
    qbm_packet spill_packet[NUM_PORTS];
    int last_seq[2][NUM_PORTS][NUM_QUEUES];
    int epoch_ref[NUM_QUEUES];
    int last_epoch[2][NUM_QUEUES];
    int epoch_path[NUM_QUEUES][int];
    longint empty_requests[NUM_QUEUES][$];
    status_sample_t status_samples[NUM_QUEUES][$];
    longint packets_done;

    // expectations set by the test
    longint fate_from[NUM_QUEUES][$];
    int fate_kind[NUM_QUEUES][$];
    bit spill_ok[NUM_QUEUES];
    int append_bound;
    int append_floor;
    int switch_drops;
    int switch_waits;
    int withdrawn_waits;
    int unseen_waits;

    function new();
      for (int q = 0; q < NUM_QUEUES; q++) begin
        fate_from[q].push_back(0);
        fate_kind[q].push_back(FATE_KEEP);
      end
      clear_era();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= max_reports)
        $display("ERROR: [%0d] %s", now, text);
      if (errors == max_reports)
        $display("ERROR: further model errors are counted but not printed");
    endfunction

    function void clear_era();
      for (int p = 0; p < NUM_PORTS; p++) begin
        open_packet[p] = null;
        spill_packet[p] = null;
        packets[p].delete();
        by_seq[p].delete();
        protocol_errors[p] = 0;
        beats_taken[p] = 0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
          last_seq[PATH_ONCHIP][p][q] = -1;
          last_seq[PATH_SPILL][p][q] = -1;
        end
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        egress_packet[q] = null;
        epoch_ref[q] = 0;
        last_epoch[PATH_ONCHIP][q] = 0;
        last_epoch[PATH_SPILL][q] = -1;
        epoch_path[q].delete();
        epoch_path[q][0] = PATH_ONCHIP;
        empty_requests[q].delete();
        status_samples[q].delete();
      end
    endfunction

    // A core reset empties the design and clears its counters, so the era ends unjudged.
    function void core_reset();
      clear_era();
    endfunction

    // Fates
    function void set_fate(int queue, longint from_cycle, int kind);
      fate_from[queue].push_back(from_cycle);
      fate_kind[queue].push_back(kind);
    endfunction

    function void set_fate_all(longint from_cycle, int kind);
      for (int q = 0; q < NUM_QUEUES; q++)
        set_fate(q, from_cycle, kind);
    endfunction

    function int fate(int queue, longint cycle);
      int kind = FATE_KEEP;
      for (int i = 0; i < fate_from[queue].size(); i++)
        if (fate_from[queue][i] <= cycle)
          kind = fate_kind[queue][i];
      return kind;
    endfunction

    // Receive rules of the port
    function void port_beat(int port, bit start, bit last, int bytes_field, int queue,
                            logic [255:0] data, longint cycle);
      qbm_packet packet;
      int count;
      logic [31:0] tag;
      now = cycle;
      beats_taken[port]++;
      if (start) begin
        if (open_packet[port] != null) begin
          open_packet[port].closed = 1;
          open_packet[port].end_cycle = cycle;
          open_packet[port] = null;
          protocol_errors[port]++;
        end
        tag = data[31:0];
        if (tag[31:27] != TAG_MARK || tag[26:24] != port[2:0])
          error($sformatf("port %0d: start beat without a bench tag (%h)", port, tag));
        packet = new(port, int'(tag[23:0]), queue, cycle);
        if (by_seq[port].exists(packet.seq))
          error($sformatf("port %0d: sequence %0d started twice", port, packet.seq));
        by_seq[port][packet.seq] = packet;
        packets[port].push_back(packet);
        open_packet[port] = packet;
      end else if (open_packet[port] == null) begin
        protocol_errors[port]++;
        return;
      end
      packet = open_packet[port];
      count = 32;
      if (last) begin
        count = bytes_field;
        if (count == 0 || count > 32) begin
          count = 32;
          protocol_errors[port]++;
        end
      end
      packet.bytes += count;
      if (last) begin
        packet.closed = 1;
        packet.end_cycle = cycle;
        open_packet[port] = null;
      end
    endfunction

    // Epochs are 4 bits on the ports, unwrapped here against the latest seen.
    function int unwrap_epoch(int queue, int epoch4);
      int diff = (epoch4 - epoch_ref[queue]) & 15;
      if (diff >= 8)
        diff -= 16;
      return epoch_ref[queue] + diff;
    endfunction

    function void note_epoch(qbm_packet packet, int path, int epoch4);
      int epoch = unwrap_epoch(packet.queue, epoch4);
      int queue = packet.queue;
      if (epoch > epoch_ref[queue])
        epoch_ref[queue] = epoch;
      if (epoch_path[queue].exists(epoch) && epoch_path[queue][epoch] != path)
        error($sformatf("%s: epoch %0d of queue %0d seen on both paths", packet.name(), epoch4, queue));
      epoch_path[queue][epoch] = path;
      // Each switch of path steps the epoch from 0 after reset, so the path fixes its parity.
      if ((epoch & 1) != path)
        error($sformatf("%s: epoch %0d does not match the %s path", packet.name(), epoch4,
                        path == PATH_SPILL ? "spill" : "on-chip"));
      if (epoch < last_epoch[path][queue])
        error($sformatf("%s: epoch %0d after epoch %0d on the %s path", packet.name(), epoch4,
                        last_epoch[path][queue] & 15, path == PATH_SPILL ? "spill" : "on-chip"));
      else
        last_epoch[path][queue] = epoch;
      packet.epoch = epoch;
    endfunction

    function qbm_packet find_packet(logic [31:0] tag, string where);
      int port = int'(tag[26:24]);
      int seq = int'(tag[23:0]);
      if (tag[31:27] != TAG_MARK) begin
        error($sformatf("%s: first bytes %h are no packet tag", where, tag));
        return null;
      end
      if (!by_seq[port].exists(seq)) begin
        error($sformatf("%s: packet %0d.%0d was never taken at its port", where, port, seq));
        return null;
      end
      return by_seq[port][seq];
    endfunction

    // A packet of the queue that may still be appended
    function bit pending(int queue);
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (packets[p][i])
          if (packets[p][i].queue == queue && !packets[p][i].seen &&
              fate(queue, packets[p][i].start_cycle) != FATE_DROP)
            return 1;
      return 0;
    endfunction

    // A packet that the test requires to be kept and that ended long enough ago must be in its queue.
    function bit surely_appended(qbm_packet packet, longint cycle);
      return append_bound > 0 && packet.closed && !packet.seen && !spill_ok[packet.queue] &&
             fate(packet.queue, packet.start_cycle) == FATE_KEEP &&
             packet.end_cycle + append_bound <= cycle;
    endfunction

    // Dequeue response: one cell or the empty beat
    function void dequeue_cell(int queue, longint request_cycle, longint out_cycle, bit empty,
                               int epoch4, bit sop, bit eop, bit abort, int count,
                               logic [7:0] cell_bytes[BYTES_PER_CELL]);
      qbm_packet packet;
      string where;
      now = out_cycle;
      where = $sformatf("dequeue of queue %0d requested at %0d", queue, request_cycle);
      if (empty) begin
        empty_requests[queue].push_back(request_cycle);
        if (egress_packet[queue] != null)
          error($sformatf("%s: empty although %s has cells left", where, egress_packet[queue].name()));
        if (!pending(queue) && epoch4 != (last_epoch[PATH_ONCHIP][queue] & 15))
          error($sformatf("%s: empty beat with epoch %0d, last appended packet had %0d", where, epoch4,
                          last_epoch[PATH_ONCHIP][queue] & 15));
        for (int p = 0; p < NUM_PORTS; p++)
          foreach (packets[p][i])
            if (packets[p][i].queue == queue && surely_appended(packets[p][i], request_cycle))
              error($sformatf("%s: empty although %s ended at %0d", where, packets[p][i].name(),
                              packets[p][i].end_cycle));
        return;
      end
      packet = egress_packet[queue];
      if (packet == null) begin
        if (!sop)
          error($sformatf("%s: first cell of a packet without sop", where));
        if (count < 4) begin
          error($sformatf("%s: first cell of %0d bytes cannot carry a tag", where, count));
          return;
        end
        packet = find_packet({cell_bytes[3], cell_bytes[2], cell_bytes[1], cell_bytes[0]}, where);
        if (packet == null)
          return;
        if (packet.queue != queue)
          error($sformatf("%s: %s came out of queue %0d", where, packet.name(), queue));
        if (packet.seen) begin
          error($sformatf("%s: %s delivered twice", where, packet.name()));
          return;
        end
        if (!packet.closed)
          error($sformatf("%s: %s dequeued before its last beat was taken", where, packet.name()));
        if (packet.seq <= last_seq[PATH_ONCHIP][packet.port][queue])
          error($sformatf("%s: %s after packet %0d of the same port", where, packet.name(),
                          last_seq[PATH_ONCHIP][packet.port][queue]));
        last_seq[PATH_ONCHIP][packet.port][queue] = packet.seq;
        if (append_bound > 0)
          for (int p = 0; p < NUM_PORTS; p++)
            foreach (packets[p][i])
              if (p != packet.port && packets[p][i].queue == queue &&
                  surely_appended(packets[p][i], packet.start_cycle))
                error($sformatf("%s: %s overtook %s", where, packet.name(), packets[p][i].name()));
        packet.seen = 1;
        packet.path = PATH_ONCHIP;
        packet.first_request = request_cycle;
        note_epoch(packet, PATH_ONCHIP, epoch4);
        egress_packet[queue] = packet;
      end else begin
        if (sop)
          error($sformatf("%s: sop inside %s", where, packet.name()));
        if (unwrap_epoch(queue, epoch4) != packet.epoch)
          error($sformatf("%s: epoch changed inside %s", where, packet.name()));
      end
      for (int i = 0; i < count; i++)
        if (cell_bytes[i] !== payload_byte(packet.port, packet.seq, packet.delivered + i)) begin
          error($sformatf("%s: %s byte %0d is %h, expected %h", where, packet.name(),
                          packet.delivered + i, cell_bytes[i],
                          payload_byte(packet.port, packet.seq, packet.delivered + i)));
          break;
        end
      packet.delivered += count;
      packet.cells_out++;
      packet.last_request = request_cycle;
      if (eop) begin
        if (abort) begin
          packet.aborted = 1;
          if (packet.delivered % BYTES_PER_CELL != 0 || packet.delivered >= packet.bytes)
            error($sformatf("%s: aborted %s ends after %0d bytes", where, packet.name(), packet.delivered));
        end else if (packet.delivered != packet.bytes)
          error($sformatf("%s: %s ends after %0d bytes", where, packet.name(), packet.delivered));
        packet.complete = 1;
        packets_done++;
        egress_packet[queue] = null;
      end else begin
        if (abort)
          error($sformatf("%s: abort without eop in %s", where, packet.name()));
        if (count != BYTES_PER_CELL || packet.delivered >= packet.bytes)
          error($sformatf("%s: %s has a %0d-byte cell without eop at byte %0d", where, packet.name(),
                          count, packet.delivered));
      end
    endfunction

    // Spill half: up to four words of one cell
    function void spill_half(int port, int queue, int epoch4, bit sop, bit eop, bit abort,
                             int count, logic [511:0] data, longint cycle);
      qbm_packet packet;
      string where;
      now = cycle;
      where = $sformatf("spill half of port %0d queue %0d", port, queue);
      if (count < 1 || count > 64)
        error($sformatf("%s: byte count %0d", where, count));
      packet = spill_packet[port];
      if (packet == null) begin
        if (!sop) begin
          error($sformatf("%s: half outside a packet", where));
          return;
        end
        packet = find_packet(data[31:0], where);
        if (packet == null)
          return;
        if (packet.port != port)
          error($sformatf("%s: carries %s", where, packet.name()));
        if (packet.queue != queue)
          error($sformatf("%s: %s spilled under another queue", where, packet.name()));
        if (!spill_ok[queue])
          error($sformatf("%s: %s spilled from a queue that the test never lets spill", where,
                          packet.name()));
        if (packet.seen) begin
          error($sformatf("%s: %s delivered twice", where, packet.name()));
          return;
        end
        if (packet.seq <= last_seq[PATH_SPILL][port][queue])
          error($sformatf("%s: %s after packet %0d", where, packet.name(),
                          last_seq[PATH_SPILL][port][queue]));
        last_seq[PATH_SPILL][port][queue] = packet.seq;
        packet.seen = 1;
        packet.path = PATH_SPILL;
        note_epoch(packet, PATH_SPILL, epoch4);
        spill_packet[port] = packet;
      end else begin
        if (sop)
          error($sformatf("%s: sop inside %s", where, packet.name()));
        if (queue != packet.queue)
          error($sformatf("%s: queue changed inside %s", where, packet.name()));
        if (unwrap_epoch(queue, epoch4) != packet.epoch)
          error($sformatf("%s: epoch changed inside %s", where, packet.name()));
        else if (packet.epoch < last_epoch[PATH_SPILL][queue])
          error($sformatf("%s: half of epoch %0d after epoch %0d had started", where, epoch4,
                          last_epoch[PATH_SPILL][queue] & 15));
      end
      if (!eop && count != 64)
        error($sformatf("%s: %0d bytes in a half that is not the last of %s", where, count, packet.name()));
      for (int i = 0; i < count && i < 64; i++)
        if (data[8*i +: 8] !== payload_byte(port, packet.seq, packet.delivered + i)) begin
          error($sformatf("%s: %s byte %0d is %h, expected %h", where, packet.name(),
                          packet.delivered + i, data[8*i +: 8],
                          payload_byte(port, packet.seq, packet.delivered + i)));
          break;
        end
      packet.delivered += count;
      if (packet.delivered > packet.bytes)
        error($sformatf("%s: %s spilled %0d bytes, only %0d taken", where, packet.name(),
                        packet.delivered, packet.bytes));
      if (eop) begin
        // A spill packet is cut at the port on a beat or at the top on a word, so its prefix ends on a
        // 16-byte boundary.
        if (abort) begin
          packet.aborted = 1;
          if (packet.delivered % 16 != 0 || (packet.closed && packet.delivered >= packet.bytes))
            error($sformatf("%s: truncated %s ends after %0d bytes", where, packet.name(),
                            packet.delivered));
        end else if (!packet.closed || packet.delivered != packet.bytes)
          error($sformatf("%s: %s ends after %0d bytes", where, packet.name(), packet.delivered));
        packet.complete = 1;
        packet.finish_cycle = cycle;
        packets_done++;
        spill_packet[port] = null;
      end else if (abort)
        error($sformatf("%s: abort without eop in %s", where, packet.name()));
    endfunction

    // Statistics for the workload figure
    function longint cells_ended_between(longint from_cycle, longint to_cycle);
      longint total = 0;
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (packets[p][i])
          if (packets[p][i].path == PATH_ONCHIP && packets[p][i].end_cycle >= from_cycle &&
              packets[p][i].end_cycle < to_cycle)
            total += packets[p][i].cells_out;
      return total;
    endfunction

    function int packets_seen_of(int path);
      int total = 0;
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (packets[p][i])
          if (packets[p][i].seen && packets[p][i].path == path)
            total++;
      return total;
    endfunction

    function int aborted_of(int path);
      int total = 0;
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (packets[p][i])
          if (packets[p][i].aborted && packets[p][i].path == path)
            total++;
      return total;
    endfunction

    function int missing(int port, int queue);
      int total = 0;
      foreach (packets[port][i])
        if (packets[port][i].queue == queue && packets[port][i].closed && !packets[port][i].seen)
          total++;
      return total;
    endfunction

    function bit used(int port, int queue);
      foreach (packets[port][i])
        if (packets[port][i].queue == queue)
          return 1;
      return 0;
    endfunction

    // Once the design is drained, every packet taken at a port is accounted for once.
    function void check_counters(int drop_packets[NUM_PORTS][NUM_QUEUES], bit drop_read[NUM_PORTS][NUM_QUEUES],
                                 longint drop_bytes[NUM_PORTS], int protocol[NUM_PORTS],
                                 int truncations[NUM_PORTS], int free_aborts[NUM_PORTS]);
      for (int p = 0; p < NUM_PORTS; p++) begin
        int missing[NUM_QUEUES];
        longint missing_bytes[NUM_QUEUES];
        int must_drop[NUM_QUEUES];
        int cut_onchip = 0;
        int cut_spill = 0;
        int lost = 0;
        int counted = 0;
        longint exact_bytes = 0;
        longint slack_bytes = 0;
        int last_epoch_of[int];
        for (int q = 0; q < NUM_QUEUES; q++) begin
          missing[q] = 0;
          missing_bytes[q] = 0;
          must_drop[q] = 0;
        end
        if (protocol[p] != protocol_errors[p])
          error($sformatf("port %0d: PROTOCOL_ERRORS reads %0d, expected %0d", p, protocol[p],
                          protocol_errors[p]));
        if (open_packet[p] != null)
          error($sformatf("port %0d: %s was never closed", p, open_packet[p].name()));
        foreach (packets[p][i]) begin
          qbm_packet packet = packets[p][i];
          int kind = fate(packet.queue, packet.start_cycle);
          if (!packet.closed)
            continue;
          if (packet.seen && !packet.complete)
            error($sformatf("%s: delivery never finished (%0d bytes out)", packet.name(), packet.delivered));
          if (packet.aborted) begin
            if (packet.path == PATH_SPILL)
              cut_spill++;
            else
              cut_onchip++;
          end
          if (!packet.seen) begin
            missing[packet.queue]++;
            missing_bytes[packet.queue] += packet.bytes;
            lost++;
          end
          if (kind == FATE_KEEP && (!packet.seen || packet.aborted))
            error($sformatf("%s: lost, although the test keeps every packet of this queue", packet.name()));
          if (kind == FATE_SWITCH && packet.aborted)
            error($sformatf("%s: cut short, although only a waiting switch may drop packets of this queue",
                            packet.name()));
          if (kind == FATE_SWITCH && !packet.seen)
            must_drop[packet.queue]++;
          if (kind == FATE_OFFCHIP && packet.seen && packet.path == PATH_ONCHIP)
            error($sformatf("%s: stored on-chip, although its queue was spilling", packet.name()));
          if (kind == FATE_SPILL && (!packet.seen || packet.path != PATH_SPILL || packet.aborted))
            error($sformatf("%s: not spilled whole, although its queue was spilling", packet.name()));
          if (kind == FATE_DROP) begin
            if (packet.seen)
              error($sformatf("%s: delivered, although admission must drop it", packet.name()));
            else
              must_drop[packet.queue]++;
          end
          // Per port and queue the epochs grow with the packet order across both paths.
          if (packet.seen) begin
            if (last_epoch_of.exists(packet.queue) && packet.epoch < last_epoch_of[packet.queue])
              error($sformatf("%s: epoch %0d after an earlier packet of epoch %0d", packet.name(),
                              packet.epoch, last_epoch_of[packet.queue]));
            else
              last_epoch_of[packet.queue] = packet.epoch;
          end
        end
        for (int q = 0; q < NUM_QUEUES; q++) begin
          if (!drop_read[p][q]) begin
            if (missing[q] > 0)
              error($sformatf("port %0d queue %0d: %0d packets missing but DROP_PACKETS not read", p, q,
                              missing[q]));
            continue;
          end
          counted += drop_packets[p][q];
          if (drop_packets[p][q] > missing[q])
            error($sformatf("port %0d queue %0d: DROP_PACKETS reads %0d, only %0d packets missing", p, q,
                            drop_packets[p][q], missing[q]));
          if (drop_packets[p][q] < must_drop[q])
            error($sformatf("port %0d queue %0d: DROP_PACKETS reads %0d, admission had to drop %0d", p, q,
                            drop_packets[p][q], must_drop[q]));
          if (drop_packets[p][q] == missing[q])
            exact_bytes += missing_bytes[q];
          else
            slack_bytes += missing_bytes[q];
        end
        if (truncations[p] < cut_spill)
          error($sformatf("port %0d: SPILL_TRUNCATIONS reads %0d, %0d spill packets came out aborted", p,
                          truncations[p], cut_spill));
        if (free_aborts[p] < cut_onchip)
          error($sformatf("port %0d: FREE_ABORTS reads %0d, %0d packets came out aborted", p,
                          free_aborts[p], cut_onchip));
        if (lost + cut_onchip + cut_spill != counted + free_aborts[p] + truncations[p])
          error($sformatf("port %0d: %0d packets missing and %0d aborted, counters hold %0d drops, %0d free aborts, %0d truncations",
                          p, lost, cut_onchip + cut_spill, counted, free_aborts[p], truncations[p]));
        if (drop_bytes[p] < exact_bytes || drop_bytes[p] > exact_bytes + slack_bytes)
          error($sformatf("port %0d: dropped bytes read %0d, expected %0d to %0d", p, drop_bytes[p],
                          exact_bytes, exact_bytes + slack_bytes));
      end
    endfunction

    // Status samples from the bench's poll of QUEUE_STATUS
    function void status_sample(int queue, longint cycle, int state, int epoch4, bit pending);
      status_sample_t sample;
      sample.cycle = cycle;
      sample.state = state;
      sample.epoch = epoch4;
      sample.pending = pending;
      status_samples[queue].push_back(sample);
    endfunction

    // Judge a drop from the polls around it: 1 when the nearer poll on either side found the switch
    // waiting, 0 when both found none and lie too close together for a wait to fit between them
    // (a wait lasts whole visit intervals of 256 cycles), and 2 when the polls leave it open.
    function int wait_seen(int queue, longint cycle);
      int before_index = -1;
      int after_index = -1;
      foreach (status_samples[queue][i])
        if (status_samples[queue][i].cycle <= cycle)
          before_index = i;
        else if (after_index < 0)
          after_index = i;
      if (before_index >= 0 && status_samples[queue][before_index].pending)
        return 1;
      if (after_index >= 0 && status_samples[queue][after_index].pending)
        return 1;
      if (before_index < 0 || after_index < 0)
        return 2;
      if (status_samples[queue][after_index].cycle - status_samples[queue][before_index].cycle > 192)
        return 2;
      return 0;
    endfunction

    // Earliest cycle at which a packet can have finished. An on-chip packet is appended after its end
    // beat, and after any empty answer for its queue that came before its first cell.
    function longint finished_after(qbm_packet packet);
      longint bound;
      if (packet.path == PATH_SPILL)
        return packet.finish_cycle;
      if (packet.aborted)
        return packet.start_cycle;
      bound = packet.end_cycle + append_floor;
      foreach (empty_requests[packet.queue][i])
        if (empty_requests[packet.queue][i] < packet.first_request && empty_requests[packet.queue][i] - 2 > bound)
          bound = empty_requests[packet.queue][i] - 2;
      return bound;
    endfunction

    // Latest cycle by which a packet had surely finished, or -1 if nothing shows it
    function longint finished_by(qbm_packet packet);
      if (!packet.seen || !packet.complete)
        return -1;
      if (packet.path == PATH_SPILL)
        return packet.finish_cycle;
      return packet.first_request;
    endfunction

    function string path_name(int path);
      if (path == PATH_SPILL)
        return "spill";
      return "on-chip";
    endfunction

    function string epoch_text(qbm_packet packet);
      return $sformatf("%s, epoch %0d %s, admitted at %0d", packet.name(), packet.epoch & 15,
                       path_name(packet.path), packet.start_cycle);
    endfunction

    // Epochs of a queue as seen at both egress ports. Every update reaches all ports in one cycle, so
    // admitted packets carry epochs that grow with their start beats. Every packet of epoch e has
    // finished before the first packet of a later epoch is admitted.
    function void check_epoch_order(int queue, qbm_packet list[$]);
      qbm_packet previous = null;
      qbm_packet first_of[int];
      qbm_packet last_of[int];
      longint finish_of[int];
      int epochs[$];
      foreach (list[i]) begin
        qbm_packet packet = list[i];
        longint finish;
        if (!packet.seen)
          continue;
        // A queue restarts on-chip in epoch 0 after reset, and cannot switch before it holds a cell.
        if (previous == null && (packet.epoch != 0 || packet.path != PATH_ONCHIP))
          error($sformatf("queue %0d: its first packet since reset is %s", queue, epoch_text(packet)));
        if (previous != null && packet.epoch < previous.epoch)
          error($sformatf("queue %0d: %s after %s", queue, epoch_text(packet), epoch_text(previous)));
        else if (previous != null && packet.start_cycle == previous.start_cycle && packet.epoch != previous.epoch)
          error($sformatf("queue %0d: %s in the cycle of %s", queue, epoch_text(packet), epoch_text(previous)));
        previous = packet;
        if (packet.path == PATH_SPILL && !packet.complete)
          continue;
        finish = finished_after(packet);
        if (!first_of.exists(packet.epoch)) begin
          first_of[packet.epoch] = packet;
          epochs.push_back(packet.epoch);
        end
        if (!finish_of.exists(packet.epoch) || finish > finish_of[packet.epoch]) begin
          finish_of[packet.epoch] = finish;
          last_of[packet.epoch] = packet;
        end
      end
      epochs.sort();
      for (int i = 1; i < epochs.size(); i++)
        for (int j = 0; j < i; j++)
          if (finish_of[epochs[j]] >= first_of[epochs[i]].start_cycle)
            error($sformatf("queue %0d: %s finished at %0d or later, after %s", queue, epoch_text(last_of[epochs[j]]),
                            finish_of[epochs[j]], epoch_text(first_of[epochs[i]])));
    endfunction

    // Drops of a switching queue are allowed only while a switch waits. Between kept packets of two
    // epochs a switch was made, and it waited in drop first. Between kept packets of one epoch, or
    // at either end, the wait was withdrawn or is still open, and the polls next to each drop must
    // not rule it out. A made switch must come at most one visit after its conditions hold.
    function void check_switch_drops(int queue, qbm_packet list[$], qbm_packet everything[$]);
      qbm_packet earlier = null;
      qbm_packet gap[$];
      for (int i = 0; i <= list.size(); i++) begin
        qbm_packet packet = i < list.size() ? list[i] : null;
        if (packet != null && !packet.seen) begin
          if (fate(queue, packet.start_cycle) == FATE_SWITCH)
            gap.push_back(packet);
          continue;
        end
        if (gap.size() > 0) begin
          bit switched = packet != null && packet.epoch > (earlier == null ? 0 : earlier.epoch);
          longint from_cycle = earlier == null ? 0 : earlier.start_cycle;
          longint to_cycle = packet == null ? now : packet.start_cycle;
          bit alone = 0;
          bit unseen = 0;
          if (!switched && status_samples[queue].size() == 0) begin
            error($sformatf("queue %0d: %0d packets dropped from %0d without a switch, and QUEUE_STATUS was never polled",
                            queue, gap.size(), gap[0].start_cycle));
            alone = 1;
          end else if (!switched)
            foreach (gap[k]) begin
              int seen = wait_seen(queue, gap[k].start_cycle);
              if (seen == 0) begin
                error($sformatf("queue %0d: %s dropped at %0d while no switch waited (kept packets start at %0d and %0d)",
                                queue, gap[k].name(), gap[k].start_cycle, from_cycle,
                                packet == null ? -1 : packet.start_cycle));
                alone = 1;
              end else if (seen == 2)
                unseen = 1;
            end
          if (unseen)
            unseen_waits++;
          if (!alone) begin
            switch_drops += gap.size();
            if (switched) begin
              switch_waits++;
              check_wait_length(queue, earlier, gap, packet, everything);
            end else
              withdrawn_waits++;
          end
          gap.delete();
        end
        if (packet != null)
          earlier = packet;
      end
    endfunction

    // The wait starts by the first drop. Every packet admitted up to then, on any port and path, must
    // finish, and a switch to on-chip also needs the queue's list empty. From the latest of these the
    // switch can take two visits and the broadcast.
    function void check_wait_length(int queue, qbm_packet earlier, qbm_packet gap[$], qbm_packet later,
                                    qbm_packet everything[$]);
      longint drop_by = gap[0].start_cycle;
      longint ready = 0;
      longint limit;
      foreach (everything[i]) begin
        qbm_packet packet = everything[i];
        longint finish;
        if (packet.start_cycle > drop_by + 64)
          break;
        if (!packet.seen) begin
          if (fate(packet.queue, packet.start_cycle) == FATE_SWITCH || fate(packet.queue, packet.start_cycle) == FATE_DROP)
            continue;
          return;
        end
        finish = finished_by(packet);
        if (finish < 0)
          return;
        if (finish > ready)
          ready = finish;
      end
      if (later.path == PATH_ONCHIP && earlier != null)
        foreach (everything[i])
          if (everything[i].queue == queue && everything[i].seen && everything[i].path == PATH_ONCHIP &&
              everything[i].epoch < later.epoch && everything[i].last_request + 2 > ready)
            ready = everything[i].last_request + 2;
      limit = ready + 2 * 256 + 64;
      foreach (gap[k])
        if (gap[k].start_cycle > limit)
          error($sformatf("queue %0d: %s dropped at %0d, although the switch could be made from %0d", queue,
                          gap[k].name(), gap[k].start_cycle, ready));
    endfunction

    // While a switch waits the queue is in drop, and drop without a waiting switch comes only from
    // the drop threshold, which a switching queue never reaches.
    function void check_status_samples(int queue);
      foreach (status_samples[queue][i]) begin
        status_sample_t sample = status_samples[queue][i];
        if (fate(queue, sample.cycle) != FATE_SWITCH)
          continue;
        if (sample.pending && sample.state != STATE_DROP)
          error($sformatf("queue %0d: QUEUE_STATUS read at %0d shows a waiting switch in state %0d", queue,
                          sample.cycle, sample.state));
        if (!sample.pending && sample.state == STATE_DROP)
          error($sformatf("queue %0d: QUEUE_STATUS read at %0d shows drop with no switch waiting", queue,
                          sample.cycle));
      end
    endfunction

    function void check_epochs();
      qbm_packet everything[$];
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (packets[p][i])
          if (packets[p][i].closed)
            everything.push_back(packets[p][i]);
      everything.sort(packet) with (packet.start_cycle);
      for (int q = 0; q < NUM_QUEUES; q++) begin
        qbm_packet list[$];
        foreach (everything[i])
          if (everything[i].queue == q)
            list.push_back(everything[i]);
        check_status_samples(q);
        if (list.size() == 0)
          continue;
        check_epoch_order(q, list);
        check_switch_drops(q, list, everything);
      end
    endfunction

    // A queue returns on-chip only once its list is empty, so every cell of the older on-chip epoch
    // was requested before the first packet of the newer one started.
    function void check_return_rule();
      for (int q = 0; q < NUM_QUEUES; q++) begin
        longint last_request[int];
        longint first_start[int];
        int epochs[$];
        for (int p = 0; p < NUM_PORTS; p++)
          foreach (packets[p][i]) begin
            qbm_packet packet = packets[p][i];
            if (packet.queue != q || !packet.seen || packet.path != PATH_ONCHIP)
              continue;
            if (!last_request.exists(packet.epoch)) begin
              last_request[packet.epoch] = packet.last_request;
              first_start[packet.epoch] = packet.start_cycle;
              epochs.push_back(packet.epoch);
            end else begin
              if (packet.last_request > last_request[packet.epoch])
                last_request[packet.epoch] = packet.last_request;
              if (packet.start_cycle < first_start[packet.epoch])
                first_start[packet.epoch] = packet.start_cycle;
            end
          end
        epochs.sort();
        for (int i = 1; i < epochs.size(); i++)
          if (last_request[epochs[i-1]] >= first_start[epochs[i]])
            error($sformatf("queue %0d: on-chip epoch %0d started at %0d, while epoch %0d was dequeued until %0d",
                            q, epochs[i] & 15, first_start[epochs[i]], epochs[i-1] & 15,
                            last_request[epochs[i-1]]));
      end
    endfunction
  endclass

endpackage
