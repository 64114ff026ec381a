// ============================================================================
// stq_ref_model.sv
// Transaction-level reference model of the store queue
// ============================================================================

package stq_ref_model;

  localparam int THREADS  = 8;
  localparam int MACHINES = 32;
  localparam int CREDITS  = 6;

  // ==========================================================================
  // Failure report
  // ==========================================================================

  function automatic void bench_fail(string text);
    $display("BENCH FAIL %s", text);
    $error("%s", text);
    $finish;
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  // one transfer at the store port, as the core sends it
  typedef struct {
    logic [1:0]   kind;
    int           thread;
    logic [49:0]  addr;
    logic [255:0] data;
    logic [31:0]  be;
    bit           overflow;    // sent with the FIFO full, so dropped at the port
    bit           with_snoop;  // offer snoop_addr on fab_snp in the same cycle
    logic [42:0]  snoop_addr;
  } transfer_t;

  typedef struct {
    int           id;
    int           thread;
    logic [42:0]  line;
    int           chunk;
    logic [255:0] data;
    logic [31:0]  be;
    int           epoch;
    int           cycle;
    int           credit_cycle;
    int           machine;
  } store_t;

  typedef struct {
    int id;
    int thread;
    int cycle;
    int unacked;
    int last_ack;
    int snoop_mark;
    int released;
  } barrier_t;

  typedef struct {
    logic [42:0] line;
    int          thread;
    int          tag;
    bit          full;
    int          cycle;
    int          first_cycle;
    int          last_cycle;
    int          release_wait;
  } request_t;

  typedef enum int {FREE, REQUESTED, GRANTED, SENT} machine_state_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  class store_queue_model;

    // store port
    store_t   pending[$];
    store_t   inflight[$];
    barrier_t barriers[$];
    int       epoch[THREADS];
    int       owed[$];
    int       next_id;
    int       newest_written;
    int       transfers;

    // snoops
    logic [42:0] snoops[$];
    int          snoop_cycles[$];
    int          snoop_count;
    int          deliveries[$];

    // machines, indexed by fabric tag
    machine_state_t machine_state[MACHINES];
    logic [42:0]    machine_line[MACHINES];
    int             machine_thread[MACHINES];
    bit             machine_full[MACHINES];
    int             machine_presented[MACHINES];
    int             machine_granted[MACHINES];
    int             machine_freed[MACHINES];
    logic [1023:0]  machine_data[MACHINES];
    logic [127:0]   machine_mask[MACHINES];
    int             machine_beats[MACHINES];
    int             grants[$];

    // memory as the fabric has seen it and as port order says it must be
    logic [1023:0] memory_expected[logic [42:0]];
    logic [127:0]  written_expected[logic [42:0]];
    logic [1023:0] memory_seen[logic [42:0]];
    logic [127:0]  written_seen[logic [42:0]];

    // settings kept by the bench
    int timeout_floor;
    bit full_only;
    bit verbose;

    // results
    request_t requests[$];
    int       lines_sent;

    function new();
      timeout_floor = 64;
      full_only     = 0;
      verbose       = 0;
      next_id       = 0;
      transfers     = 0;
      lines_sent    = 0;
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Queue reset
    // ------------------------------------------------------------------------

    // Everything held in the block is discarded, and the L1 gives up the
    // snoops not yet delivered, so the expected memory restarts from what the
    // fabric has seen.
    function void reset();
      pending.delete();
      inflight.delete();
      barriers.delete();
      owed.delete();
      snoops.delete();
      snoop_cycles.delete();
      deliveries.delete();
      grants.delete();
      snoop_count    = 0;
      newest_written = -1;
      foreach (epoch[t]) epoch[t] = 0;
      foreach (machine_state[m]) begin
        machine_state[m] = FREE;
        machine_freed[m] = -1000;
        machine_beats[m] = 0;
      end
      repeat (CREDITS) owed.push_back(-1);
      memory_expected  = memory_seen;
      written_expected = written_seen;
    endfunction

    // ------------------------------------------------------------------------
    // Store port
    // ------------------------------------------------------------------------

    function int store_in(int cycle, transfer_t t);
      int id;
      id = next_id++;
      if (t.overflow) return id;
      transfers++;
      owed.push_back(id);

      if (t.kind == 2'b01) begin
        barrier_t b;
        b.id         = id;
        b.thread     = t.thread;
        b.cycle      = cycle;
        b.unacked    = 0;
        b.last_ack   = cycle;
        b.snoop_mark = snoop_count;
        b.released   = -1;
        foreach (pending[i])  if (pending[i].thread == t.thread)  b.unacked++;
        foreach (inflight[i]) if (inflight[i].thread == t.thread) b.unacked++;
        barriers.push_back(b);
        epoch[t.thread]++;
        update_barriers();
        while (barriers.size() > 256 && barriers[0].released >= 0) void'(barriers.pop_front());
      end else if (t.kind == 2'b00 && t.be != '0) begin
        store_t s;
        s.id           = id;
        s.thread       = t.thread;
        s.line         = t.addr[49:7];
        s.chunk        = int'(t.addr[6:5]);
        s.data         = t.data;
        s.be           = t.be;
        s.epoch        = epoch[t.thread];
        s.cycle        = cycle;
        s.credit_cycle = -1;
        s.machine      = -1;
        pending.push_back(s);
        if (!memory_expected.exists(s.line)) begin
          memory_expected[s.line]  = '0;
          written_expected[s.line] = '0;
        end
        for (int i = 0; i < 32; i++) begin
          if (t.be[i]) begin
            memory_expected[s.line][(s.chunk*32+i)*8 +: 8] = t.data[i*8 +: 8];
            written_expected[s.line][s.chunk*32+i]         = 1'b1;
          end
        end
      end
      return id;
    endfunction

    function void credit_return(int cycle);
      int id;
      if (owed.size() == 0) begin
        bench_fail($sformatf("cycle %0d: st_credit returned a credit that the core does not owe (more than 6 credits)", cycle));
        return;
      end
      id = owed.pop_front();
      if (id < 0) return;
      foreach (pending[i])  if (pending[i].id == id)  pending[i].credit_cycle = cycle;
      foreach (inflight[i]) if (inflight[i].id == id) inflight[i].credit_cycle = cycle;
    endfunction

    // transfers taken at the port whose credit has not come back
    function int held_transfers();
      int count;
      count = 0;
      foreach (owed[i]) if (owed[i] >= 0) count++;
      return count;
    endfunction

    function int credit_cycle_of(int id);
      foreach (pending[i])  if (pending[i].id == id)  return pending[i].credit_cycle;
      foreach (inflight[i]) if (inflight[i].id == id) return inflight[i].credit_cycle;
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Barriers
    // ------------------------------------------------------------------------

    // A barrier is released in the cycle of the last event that satisfies it:
    // the last acknowledgment of an older store, the delivery of the last
    // snoop counted older, or the release of the thread's older barrier.
    function void update_barriers();
      int previous[THREADS];
      foreach (previous[t]) previous[t] = -1;
      foreach (barriers[i]) begin
        int t;
        int when;
        t = barriers[i].thread;
        if (barriers[i].released >= 0) begin
          previous[t] = barriers[i].released;
          continue;
        end
        if (previous[t] == -2) continue;
        if (barriers[i].unacked == 0 && deliveries.size() >= barriers[i].snoop_mark) begin
          when = barriers[i].last_ack;
          if (barriers[i].cycle > when) when = barriers[i].cycle;
          if (barriers[i].snoop_mark > 0 && deliveries[barriers[i].snoop_mark-1] > when)
            when = deliveries[barriers[i].snoop_mark-1];
          if (previous[t] > when) when = previous[t];
          barriers[i].released = when;
          previous[t] = when;
        end else begin
          previous[t] = -2;
        end
      end
    endfunction

    function int unreleased_barriers();
      int count;
      count = 0;
      foreach (barriers[i]) if (barriers[i].released < 0) count++;
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Snoops and L1 invalidations
    // ------------------------------------------------------------------------

    function void snoop_in(int cycle, logic [42:0] addr);
      snoops.push_back(addr);
      snoop_cycles.push_back(cycle);
      snoop_count++;
    endfunction

    function void inv_present(int cycle, logic [42:0] addr);
      if (snoops.size() == 0)
        bench_fail($sformatf("cycle %0d: st_inv offers %h but no snoop is waiting", cycle, addr));
      else if (addr !== snoops[0])
        bench_fail($sformatf("cycle %0d: st_inv offers %h, the oldest snoop taken is %h", cycle, addr, snoops[0]));
      else if (snoop_cycles[0] >= cycle)
        bench_fail($sformatf("cycle %0d: st_inv offers the snoop of cycle %0d", cycle, snoop_cycles[0]));
    endfunction

    function void inv_accept(int cycle);
      if (snoops.size() == 0) return;
      void'(snoops.pop_front());
      void'(snoop_cycles.pop_front());
      deliveries.push_back(cycle);
      update_barriers();
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    function int oldest_pending(logic [42:0] line);
      foreach (pending[i]) if (pending[i].line == line) return i;
      return -1;
    endfunction

    // A partial entry that no barrier, release or other thread has closed
    // can only have closed on its timeout, counted from its allocation.
    function bit closed_by_timeout(store_t first, int cycle);
      int gate;
      gate = -1;
      foreach (barriers[i]) begin
        if (barriers[i].thread != first.thread) continue;
        if (barriers[i].id > first.id) return 0;
        gate = barriers[i].released;
        if (gate < 0 || gate + 16 > first.cycle) return 0;
      end
      foreach (pending[i])
        if (pending[i].line == first.line && pending[i].thread != first.thread && pending[i].id > first.id)
          return 0;
      return 1;
    endfunction

    function void req_present(int cycle, logic [63:0] req);
      logic [42:0] line;
      int          tag;
      int          thread;
      bit          full;
      int          index;
      int          wait_cycles;
      store_t      first;
      request_t    r;

      line   = req[42:0];
      tag    = int'(req[47:43]);
      thread = int'(req[50:48]);
      full   = req[51];

      if (req[63:52] !== '0)
        bench_fail($sformatf("cycle %0d: fab_req[63:52] = %h, must be 0", cycle, req[63:52]));
      if (full_only && !full)
        bench_fail($sformatf("cycle %0d: partial request for line %h while every line is sent whole", cycle, line));

      // machine tag
      if (machine_state[tag] != FREE)
        bench_fail($sformatf("cycle %0d: request reuses machine %0d, which is not acknowledged", cycle, tag));
      else if (machine_freed[tag] >= cycle)
        bench_fail($sformatf("cycle %0d: request reuses machine %0d in the cycle of its acknowledgment", cycle, tag));
      foreach (machine_state[m])
        if (machine_state[m] != FREE && machine_line[m] == line)
          bench_fail($sformatf("cycle %0d: request for line %h while machine %0d holds it unacknowledged", cycle, line, m));

      // line order
      index = oldest_pending(line);
      if (index < 0) begin
        bench_fail($sformatf("cycle %0d: request for line %h (thread %0d) with no store waiting for it", cycle, line, thread));
        return;
      end
      first = pending[index];
      if (first.thread != thread) begin
        bench_fail($sformatf("cycle %0d: request for line %h names thread %0d, its oldest waiting store is of thread %0d",
                             cycle, line, thread, first.thread));
        return;
      end

      // barrier order
      wait_cycles = -1;
      foreach (barriers[i]) begin
        if (barriers[i].thread != thread || barriers[i].id > first.id) continue;
        if (barriers[i].released < 0 || barriers[i].released >= cycle) begin
          bench_fail($sformatf("cycle %0d: request for line %h holds a store of thread %0d younger than an unreleased barrier (port cycle %0d)",
                               cycle, line, thread, barriers[i].cycle));
          return;
        end
        wait_cycles = cycle - barriers[i].released;
      end

      // timeout
      if (!full && closed_by_timeout(first, cycle) && cycle - first.cycle < timeout_floor)
        bench_fail($sformatf("cycle %0d: partial line %h requested %0d cycles after its first store, before the timeout of %0d",
                             cycle, line, cycle - first.cycle, timeout_floor));

      machine_presented[tag] = cycle;
      r.line         = line;
      r.thread       = thread;
      r.tag          = tag;
      r.full         = full;
      r.cycle        = cycle;
      r.first_cycle  = first.cycle;
      r.last_cycle   = -1;
      r.release_wait = wait_cycles;
      requests.push_back(r);
      if (verbose)
        $display("cycle %0d: request line %h machine %0d thread %0d full %b, first store of cycle %0d, release wait %0d",
                 cycle, line, tag, thread, full, first.cycle, wait_cycles);
    endfunction

    function void req_accept(int cycle, logic [63:0] req);
      int tag;
      tag = int'(req[47:43]);
      machine_state[tag]  = REQUESTED;
      machine_line[tag]   = req[42:0];
      machine_thread[tag] = int'(req[50:48]);
      machine_full[tag]   = req[51];
    endfunction

    // ------------------------------------------------------------------------
    // Grants, data and acknowledgments
    // ------------------------------------------------------------------------

    function void grant(int cycle, int tag);
      machine_state[tag]   = GRANTED;
      machine_granted[tag] = cycle;
      machine_beats[tag]   = 0;
      machine_data[tag]    = '0;
      machine_mask[tag]    = '0;
      grants.push_back(tag);
    endfunction

    function void beat_present(int cycle, int tag);
      if (grants.size() == 0)
        bench_fail($sformatf("cycle %0d: fab_dat offers a beat of machine %0d, no machine is granted", cycle, tag));
      else if (grants[0] != tag)
        bench_fail($sformatf("cycle %0d: fab_dat offers a beat of machine %0d, grant order says machine %0d", cycle, tag, grants[0]));
      else if (machine_granted[tag] >= cycle)
        bench_fail($sformatf("cycle %0d: machine %0d sends in the cycle of its grant", cycle, tag));
    endfunction

    function void beat_accept(int cycle, int tag, logic [255:0] data, logic [31:0] be, logic last);
      int beat;
      if (grants.size() == 0 || grants[0] != tag) return;
      beat = machine_beats[tag];
      if (last !== (beat == 3))
        bench_fail($sformatf("cycle %0d: machine %0d beat %0d has fab_dat_last = %b", cycle, tag, beat, last));
      machine_data[tag][beat*256 +: 256] = data;
      machine_mask[tag][beat*32 +: 32]   = be;
      machine_beats[tag]++;
      if (beat == 3) begin
        void'(grants.pop_front());
        machine_state[tag] = SENT;
        complete(cycle, tag);
      end
    endfunction

    // The line must hold exactly the merge of a run of its oldest waiting
    // stores, all of its thread and between the same two barriers.
    function void complete(int cycle, int tag);
      logic [42:0]   line;
      logic [1023:0] merged;
      logic [127:0]  merged_mask;
      logic [1023:0] bits;
      logic [1023:0] seen;
      logic [127:0]  mask;
      int            run[$];
      int            first_epoch;
      bit            matched;
      store_t        s;

      line        = machine_line[tag];
      seen        = machine_data[tag];
      mask        = machine_mask[tag];
      merged      = '0;
      merged_mask = '0;
      first_epoch = -1;
      matched     = 0;

      if ($isunknown(mask)) begin
        bench_fail($sformatf("cycle %0d: machine %0d sent unknown byte enables", cycle, tag));
        return;
      end
      if (mask == '0) begin
        bench_fail($sformatf("cycle %0d: line %h from machine %0d carries no valid byte", cycle, line, tag));
        return;
      end
      if (machine_full[tag] != (mask == '1))
        bench_fail($sformatf("cycle %0d: line %h requested with full = %b but sent %0d valid bytes",
                             cycle, line, machine_full[tag], $countones(mask)));

      foreach (pending[i]) begin
        if (pending[i].line != line) continue;
        s = pending[i];
        if (s.thread != machine_thread[tag]) break;
        if (first_epoch < 0) first_epoch = s.epoch;
        else if (s.epoch != first_epoch) break;
        if (s.cycle >= machine_presented[tag]) break;
        for (int b = 0; b < 32; b++) begin
          if (s.be[b]) begin
            merged[(s.chunk*32+b)*8 +: 8] = s.data[b*8 +: 8];
            merged_mask[s.chunk*32+b]     = 1'b1;
          end
        end
        run.push_back(i);
        if (merged_mask == mask) begin
          for (int k = 0; k < 128; k++) bits[k*8 +: 8] = {8{mask[k]}};
          if ((seen & bits) === (merged & bits)) begin
            matched = 1;
            break;
          end
        end
      end

      if (!matched) begin
        int first_bad;
        first_bad = -1;
        for (int k = 0; k < 128 && first_bad < 0; k++)
          if (mask[k] !== merged_mask[k] || (mask[k] && seen[k*8 +: 8] !== merged[k*8 +: 8])) first_bad = k;
        bench_fail($sformatf("cycle %0d: line %h from machine %0d (thread %0d) matches no run of its %0d oldest stores: sent mask %h, merge of the run %h, first difference at byte %0d (sent %h, expected %h)",
                             cycle, line, tag, machine_thread[tag], run.size(), mask, merged_mask, first_bad,
                             first_bad >= 0 ? seen[first_bad*8 +: 8] : 8'h0, first_bad >= 0 ? merged[first_bad*8 +: 8] : 8'h0));
        return;
      end

      // port cycle of the youngest store in the line
      for (int i = requests.size() - 1; i >= 0; i--) begin
        if (requests[i].tag != tag || requests[i].cycle != machine_presented[tag]) continue;
        foreach (run[k]) if (pending[run[k]].cycle > requests[i].last_cycle) requests[i].last_cycle = pending[run[k]].cycle;
        break;
      end

      for (int k = run.size() - 1; k >= 0; k--) begin
        s = pending[run[k]];
        s.machine = tag;
        if (s.id > newest_written) newest_written = s.id;
        inflight.push_back(s);
        pending.delete(run[k]);
      end

      if (!memory_seen.exists(line)) begin
        memory_seen[line]  = '0;
        written_seen[line] = '0;
      end
      for (int k = 0; k < 128; k++) begin
        if (mask[k]) begin
          memory_seen[line][k*8 +: 8] = seen[k*8 +: 8];
          written_seen[line][k]       = 1'b1;
        end
      end
      lines_sent++;
      if (verbose)
        $display("cycle %0d: line %h from machine %0d holds %0d stores, %0d bytes", cycle, line, tag, run.size(), $countones(mask));
    endfunction

    function void ack(int cycle, int tag);
      for (int i = inflight.size() - 1; i >= 0; i--) begin
        if (inflight[i].machine != tag) continue;
        foreach (barriers[b]) begin
          if (barriers[b].thread == inflight[i].thread && barriers[b].id > inflight[i].id && barriers[b].released < 0) begin
            barriers[b].unacked--;
            if (cycle > barriers[b].last_ack) barriers[b].last_ack = cycle;
          end
        end
        inflight.delete(i);
      end
      machine_state[tag] = FREE;
      machine_freed[tag] = cycle;
      update_barriers();
    endfunction

    // ------------------------------------------------------------------------
    // End of traffic
    // ------------------------------------------------------------------------

    function bit idle();
      if (pending.size() != 0 || inflight.size() != 0 || snoops.size() != 0 || grants.size() != 0) return 0;
      foreach (machine_state[m]) if (machine_state[m] != FREE) return 0;
      return 1;
    endfunction

    function bit machines_free();
      if (inflight.size() != 0 || grants.size() != 0) return 0;
      foreach (machine_state[m]) if (machine_state[m] != FREE) return 0;
      return 1;
    endfunction

    function void check_memory();
      foreach (memory_expected[line]) begin
        if (!memory_seen.exists(line)) begin
          bench_fail($sformatf("line %h was stored at the port but never reached the fabric", line));
          return;
        end
        if (written_seen[line] !== written_expected[line] ||
            memory_seen[line] !== memory_expected[line]) begin
          bench_fail($sformatf("line %h at the fabric differs from the last stores at the port", line));
          return;
        end
      end
    endfunction

    // After a BIST start the FIFO is frozen: every store whose credit came
    // back must have left, and the stores still held are the youngest.
    function void check_frozen_fifo();
      if (!machines_free())
        bench_fail("BIST ran while a machine still held a line");
      foreach (pending[i]) begin
        if (pending[i].credit_cycle >= 0)
          bench_fail($sformatf("store of port cycle %0d left the FIFO but not the queue before BIST", pending[i].cycle));
        else if (pending[i].id < newest_written)
          bench_fail($sformatf("store of port cycle %0d is held while a younger store was sent", pending[i].cycle));
      end
    endfunction

  endclass

endpackage
