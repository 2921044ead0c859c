// Aulla-CCS reference model

package ccs_model_pkg;

  typedef bit [255:0] beat_t;
  typedef bit [1023:0] chunk_t;
  typedef bit [127:0] desc_t;
  typedef bit [26:0] addr_t;

  localparam int STEP_COUNT = 64;
  localparam int COMM_COUNT = 64;
  localparam int CLASS_COUNT = 4;
  localparam int DEST_COUNT = 9;
  localparam int LOCAL_DEST = 8;
  localparam int SLOT_COUNT = 256;
  localparam int MAX_SUCCESSORS = 8;
  localparam int MAX_PREDECESSORS = 15;

  // Hashing and random numbers

  function automatic bit [63:0] mix(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  class ccs_random;
    bit [63:0] state = '0;

    function new(bit [63:0] seed);
      state = mix(seed);
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // Data patterns

  function automatic beat_t pattern(bit [63:0] key);
    beat_t data;
    for (int lane = 0; lane < 4; lane++)
      data[lane*64 +: 64] = mix(key ^ {4'(lane), 60'h0});
    return data;
  endfunction

  function automatic chunk_t peer_chunk(int peer, int comm, int step, int chunk, int generation);
    chunk_t data;
    bit [63:0] key;
    key = {8'hA5, 3'(peer), 6'(comm), 6'(step), 8'(chunk), 24'(generation), 9'h0};
    for (int beat = 0; beat < 4; beat++)
      data[beat*256 +: 256] = pattern(key + 64'(beat));
    return data;
  endfunction

  function automatic chunk_t memory_chunk(addr_t addr);
    chunk_t data;
    bit [63:0] key;
    key = {8'h5A, 27'h0, addr, 2'b00};
    for (int beat = 0; beat < 4; beat++)
      data[beat*256 +: 256] = pattern(key + 64'(beat));
    return data;
  endfunction

  function automatic string flow_name(int dir);
    if (dir)
      return "receive";
    return "send";
  endfunction

  function automatic beat_t beat_of(chunk_t data, int beat);
    return data[beat*256 +: 256];
  endfunction

  // Configuration as software has loaded it

  class ccs_config;
    int class_base[CLASS_COUNT] = '{default: 0};
    int class_size[CLASS_COUNT] = '{default: 0};
    int credit_init[DEST_COUNT][CLASS_COUNT];
    addr_t comm_base[COMM_COUNT];

    function void clear();
      foreach (class_base[c]) begin
        class_base[c] = 0;
        class_size[c] = 0;
      end
      foreach (credit_init[d, c])
        credit_init[d][c] = 0;
      foreach (comm_base[m])
        comm_base[m] = '0;
    endfunction

    function new();
      clear();
    endfunction
  endclass

  // One use of a step number, from intake to completion

  class ccs_step;
    int id = 0;
    int epoch = 0;
    int comm = 0;
    int number = -1;
    int level = 0;
    int dir = 0;
    int peer = 0;
    int chunks = 0;
    int offset = 0;
    int preds[$];
    int succs[$];
    int source = -1;
    bit defer = 0;
    int extra_nsucc = 0;
    bit garbage_successors = 0;

    bit rejected = 0;
    bit issued = 0;
    bit completed = 0;
    bit abandoned = 0;
    longint intake_cycle = 0;
    longint completion_cycle = 0;
    longint finish_cycle = -1;
    int next_request = 0;
    int sent_count = 0;
    int slot[];
    longint sent_cycle[];
    bit sent[];

    function int dest();
      return dir ? LOCAL_DEST : peer;
    endfunction

    function bit barrier();
      return chunks == 0;
    endfunction

    function bit moves_data();
      return chunks > 0 && !rejected;
    endfunction
  endclass

  // Reference model and scoreboard

  class ccs_model;
    ccs_config cfg;
    ccs_step steps[$];
    int active[STEP_COUNT] = '{default: 0};
    int epoch = 0;
    int next_offset[COMM_COUNT] = '{default: 0};

    int read_owner[addr_t];
    int write_owner[addr_t];
    chunk_t written[addr_t];
    int slot_owner[SLOT_COUNT] = '{default: 0};
    longint slot_free_cycle[SLOT_COUNT] = '{default: 0};
    int outstanding[DEST_COUNT][CLASS_COUNT];

    bit tolerant = 0;
    int error_count = 0;
    int tolerated_count = 0;
    int printed_errors = 0;

    int requests = 0;
    int requests_since_reset = 0;
    int chunks_sent = 0;
    int completions = 0;
    int rejected_completions = 0;
    int barrier_completions = 0;

    function new();
      cfg = new();
      epoch = 0;
      foreach (active[n])
        active[n] = -1;
      foreach (next_offset[m])
        next_offset[m] = 0;
      foreach (slot_owner[s]) begin
        slot_owner[s] = -1;
        slot_free_cycle[s] = -1;
      end
      foreach (outstanding[d, c])
        outstanding[d][c] = 0;
    endfunction

    function void error(string text);
      if (tolerant) begin
        tolerated_count++;
        if (tolerated_count <= 5)
          $display("NOTE tolerated after fault: %s", text);
        return;
      end
      error_count++;
      if (printed_errors < 30) begin
        printed_errors++;
        $display("ERROR %s", text);
      end
    endfunction

    // Plan building

    function ccs_step add_step(int comm, int level, int dir, int peer, int chunks, int offset = -1);
      ccs_step s = new();
      s.id = steps.size();
      s.epoch = epoch;
      s.comm = comm;
      s.level = level;
      s.dir = dir;
      s.peer = peer;
      s.chunks = chunks;
      if (offset < 0) begin
        s.offset = next_offset[comm];
        next_offset[comm] = (next_offset[comm] + chunks + 1) % 65536;
      end else begin
        s.offset = offset;
      end
      s.slot = new[chunks];
      s.sent_cycle = new[chunks];
      s.sent = new[chunks];
      foreach (s.sent[i]) begin
        s.slot[i] = -1;
        s.sent_cycle[i] = -1;
        s.sent[i] = 0;
      end
      steps.push_back(s);
      return s;
    endfunction

    function bit can_link(int pred, int succ);
      return steps[pred].succs.size() < MAX_SUCCESSORS && steps[succ].preds.size() < MAX_PREDECESSORS;
    endfunction

    function void link(int pred, int succ);
      if (!can_link(pred, succ))
        $fatal(1, "plan links step %0d to %0d beyond the descriptor limits", pred, succ);
      steps[pred].succs.push_back(succ);
      steps[succ].preds.push_back(pred);
    endfunction

    // Add a send step that forwards what a receive step wrote
    function ccs_step add_forward(int receive_id, int level, int peer, int chunks);
      ccs_step r = steps[receive_id];
      ccs_step s = add_step(r.comm, level, 0, peer, chunks, r.offset);
      s.source = receive_id;
      link(receive_id, s.id);
      return s;
    endfunction

    // Predictions

    function addr_t chunk_addr(ccs_step s, int chunk);
      return cfg.comm_base[s.comm] + addr_t'(s.offset) + addr_t'(chunk);
    endfunction

    function chunk_t receive_data(ccs_step s, int chunk);
      return peer_chunk(s.peer, s.comm, s.number, chunk, s.id);
    endfunction

    // Local memory holds what earlier receive steps wrote, in any epoch
    function chunk_t send_data(ccs_step s, int chunk);
      addr_t addr = chunk_addr(s, chunk);
      if (s.source >= 0)
        return receive_data(steps[s.source], chunk);
      if (written.exists(addr))
        return written[addr];
      return memory_chunk(addr);
    endfunction

    function bit predict_reject(ccs_step s);
      if (s.chunks == 0)
        return 0;
      return cfg.class_size[s.level] == 0 || cfg.credit_init[s.dest()][s.level] == 0;
    endfunction

    function int predict_status(ccs_step s);
      return s.rejected ? 1 : 0;
    endfunction

    // Answer a pull request with the live instance's data
    function chunk_t link_answer(int peer, int comm, int step, int chunk);
      int id = active[step];
      if (id < 0)
        return peer_chunk(peer, comm, step, chunk, 24'hFFFFFF);
      return peer_chunk(peer, comm, step, chunk, id);
    endfunction

    function desc_t descriptor(int id);
      ccs_step s = steps[id];
      desc_t d = '0;
      int nsucc = s.succs.size();
      d[5:0] = 6'(s.comm);
      d[11:6] = 6'(s.number);
      d[15:12] = 4'(s.preds.size());
      d[17:16] = 2'(s.level);
      d[18] = 1'(s.dir);
      d[21:19] = 3'(s.peer);
      d[29:22] = 8'(s.chunks);
      d[33:30] = 4'(nsucc + s.extra_nsucc);
      for (int i = 0; i < MAX_SUCCESSORS; i++) begin
        if (i < nsucc)
          d[34 + 6*i +: 6] = 6'(steps[s.succs[i]].number);
        else if (s.garbage_successors)
          d[34 + 6*i +: 6] = 6'(mix(64'(id * 8 + i)));
      end
      d[97:82] = 16'(s.offset);
      return d;
    endfunction

    // Find the edge by which a step and its ancestors had sent everything, or -1
    function longint finished_at(int id);
      ccs_step s = steps[id];
      longint at = 0;
      if (s.finish_cycle >= 0)
        return s.finish_cycle;
      if (!s.issued)
        return -1;
      if (s.moves_data()) begin
        if (s.sent_count < s.chunks)
          return -1;
        foreach (s.sent_cycle[i])
          if (s.sent_cycle[i] > at)
            at = s.sent_cycle[i];
      end
      foreach (s.preds[i]) begin
        longint pred_at = finished_at(s.preds[i]);
        if (pred_at < 0)
          return -1;
        if (pred_at > at)
          at = pred_at;
      end
      if (s.completed)
        s.finish_cycle = at;
      return at;
    endfunction

    function string name(ccs_step s);
      return $sformatf("step %0d (instance %0d, comm %0d, %s, level %0d, %0d chunks)",
                       s.number, s.id, s.comm, flow_name(s.dir), s.level, s.chunks);
    endfunction

    // Observations

    function void on_intake(int id, longint cycle);
      ccs_step s = steps[id];
      if (s.issued)
        error($sformatf("%s taken twice at intake", name(s)));
      if (active[s.number] >= 0)
        error($sformatf("step number %0d issued while instance %0d is live", s.number, active[s.number]));
      s.issued = 1;
      s.intake_cycle = cycle;
      s.rejected = predict_reject(s);
      active[s.number] = id;
      if (!s.moves_data())
        return;
      for (int i = 0; i < s.chunks; i++) begin
        addr_t addr = chunk_addr(s, i);
        if (s.dir == 0) begin
          if (read_owner.exists(addr))
            $fatal(1, "plan reads address %h in two live steps", addr);
          read_owner[addr] = id * 256 + i;
        end else begin
          if (write_owner.exists(addr))
            $fatal(1, "plan writes address %h in two live steps", addr);
          write_owner[addr] = id * 256 + i;
        end
      end
    endfunction

    function void check_request(ccs_step s, int chunk, int slot, longint cycle);
      int dest = s.dest();
      if (!s.moves_data()) begin
        error($sformatf("request for %s, which moves no data", name(s)));
        return;
      end
      if (chunk != s.next_request) begin
        error($sformatf("request for chunk %0d of %s, expected chunk %0d", chunk, name(s), s.next_request));
        return;
      end
      s.next_request++;
      check_age(s, chunk, cycle);
      foreach (s.preds[i]) begin
        longint pred_at = finished_at(s.preds[i]);
        if (pred_at < 0 || pred_at >= cycle)
          error($sformatf("request for chunk %0d of %s at cycle %0d before predecessor %s had finished",
                          chunk, name(s), cycle, name(steps[s.preds[i]])));
      end
      if (slot < cfg.class_base[s.level] || slot >= cfg.class_base[s.level] + cfg.class_size[s.level])
        error($sformatf("slot %0d of chunk %0d of %s is outside class %0d (base %0d, size %0d)",
                        slot, chunk, name(s), s.level, cfg.class_base[s.level], cfg.class_size[s.level]));
      if (slot_owner[slot] >= 0)
        error($sformatf("slot %0d given to chunk %0d of %s while chunk %0d of instance %0d still holds it",
                        slot, chunk, name(s), slot_owner[slot] % 256, slot_owner[slot] / 256));
      else if (slot_free_cycle[slot] >= cycle)
        error($sformatf("slot %0d reused at cycle %0d, the edge its last beat left", slot, cycle));
      slot_owner[slot] = s.id * 256 + chunk;
      s.slot[chunk] = slot;
      outstanding[dest][s.level]++;
      if (outstanding[dest][s.level] > cfg.credit_init[dest][s.level])
        error($sformatf("%0d chunks in flight to destination %0d class %0d, which has %0d credits",
                        outstanding[dest][s.level], dest, s.level, cfg.credit_init[dest][s.level]));
      requests++;
      requests_since_reset++;
    endfunction

    // A step without predecessors is ready at intake, so it entered the
    // window before every step of its class taken after it. Steps of one
    // class and destination meet the same grant conditions, so the older
    // one must have had all its chunks granted first.
    function void check_age(ccs_step s, int chunk, longint cycle);
      foreach (active[n]) begin
        ccs_step older;
        if (active[n] < 0 || active[n] == s.id)
          continue;
        older = steps[active[n]];
        if (older.preds.size() != 0 || !older.moves_data() || older.level != s.level || older.dest() != s.dest())
          continue;
        if (older.intake_cycle < s.intake_cycle && older.next_request < older.chunks)
          error($sformatf("request for chunk %0d of %s at cycle %0d while the older %s still had chunk %0d to request",
                          chunk, name(s), cycle, name(older), older.next_request));
      end
    endfunction

    // Count the slots of a class that granted chunks still hold
    function int slots_held(int level);
      int count = 0;
      for (int slot = cfg.class_base[level]; slot < cfg.class_base[level] + cfg.class_size[level]; slot++)
        if (slot_owner[slot] >= 0)
          count++;
      return count;
    endfunction

    // Returns the instance id, or -1
    function int on_read_request(addr_t addr, int slot, longint cycle, output chunk_t expected);
      int key;
      ccs_step s;
      int chunk;
      expected = '0;
      if (!read_owner.exists(addr)) begin
        error($sformatf("dma_rd of address %h at cycle %0d, which no live send step reads", addr, cycle));
        return -1;
      end
      key = read_owner[addr];
      s = steps[key / 256];
      chunk = key % 256;
      if (s.source >= 0 && !steps[s.source].sent[chunk])
        error($sformatf("dma_rd of address %h for %s at cycle %0d before the write of %s arrived",
                        addr, name(s), cycle, name(steps[s.source])));
      check_request(s, chunk, slot, cycle);
      expected = send_data(s, chunk);
      return s.id;
    endfunction

    function int on_link_request(int peer, int comm, int step, int chunk, int buffer_class, int slot, longint cycle);
      int id = active[step];
      ccs_step s;
      if (id < 0) begin
        error($sformatf("link_req for step %0d chunk %0d at cycle %0d, which is not live", step, chunk, cycle));
        return -1;
      end
      s = steps[id];
      if (s.dir != 1 || s.peer != peer || s.comm != comm || s.level != buffer_class || chunk >= s.chunks) begin
        error($sformatf("link_req peer %0d comm %0d chunk %0d class %0d does not match %s to peer %0d",
                        peer, comm, chunk, buffer_class, name(s), s.peer));
        return -1;
      end
      check_request(s, chunk, slot, cycle);
      return id;
    endfunction

    function void check_sent(ccs_step s, int chunk, chunk_t data, chunk_t expected, longint cycle, string port);
      if (chunk >= s.next_request) begin
        error($sformatf("%s sent chunk %0d of %s before its request", port, chunk, name(s)));
        return;
      end
      if (s.sent[chunk]) begin
        error($sformatf("%s sent chunk %0d of %s twice", port, chunk, name(s)));
        return;
      end
      for (int beat = 0; beat < 4; beat++) begin
        if (beat_of(data, beat) != beat_of(expected, beat)) begin
          int match = -1;
          for (int other = 0; other < 4; other++)
            if (beat_of(data, beat) == beat_of(expected, other))
              match = other;
          if (match >= 0)
            error($sformatf("%s chunk %0d of %s: beat %0d carries the data of beat %0d", port, chunk, name(s), beat, match));
          else
            error($sformatf("%s chunk %0d of %s: beat %0d data differs", port, chunk, name(s), beat));
        end
      end
      s.sent[chunk] = 1;
      s.sent_cycle[chunk] = cycle;
      s.sent_count++;
      chunks_sent++;
      slot_owner[s.slot[chunk]] = -1;
      slot_free_cycle[s.slot[chunk]] = cycle;
    endfunction

    // Returns the slot of the chunk, or -1
    function int on_link_tx(int peer, int comm, int step, int chunk, int buffer_class, chunk_t data, longint cycle);
      int id = active[step];
      ccs_step s;
      if (id < 0) begin
        error($sformatf("link_tx chunk %0d of step %0d at cycle %0d, which is not live", chunk, step, cycle));
        return -1;
      end
      s = steps[id];
      if (s.dir != 0 || s.peer != peer || s.comm != comm || s.level != buffer_class || chunk >= s.chunks || !s.moves_data()) begin
        error($sformatf("link_tx header peer %0d comm %0d chunk %0d class %0d does not match %s to peer %0d",
                        peer, comm, chunk, buffer_class, name(s), s.peer));
        return -1;
      end
      check_sent(s, chunk, data, send_data(s, chunk), cycle, "link_tx");
      return s.slot[chunk];
    endfunction

    function int on_dma_tx(addr_t addr, int buffer_class, chunk_t data, longint cycle);
      int key;
      ccs_step s;
      int chunk;
      if (!write_owner.exists(addr)) begin
        error($sformatf("dma_tx write to address %h at cycle %0d, which no live receive step writes", addr, cycle));
        return -1;
      end
      key = write_owner[addr];
      s = steps[key / 256];
      chunk = key % 256;
      if (s.level != buffer_class)
        error($sformatf("dma_tx chunk %0d of %s carries class %0d", chunk, name(s), buffer_class));
      check_sent(s, chunk, data, receive_data(s, chunk), cycle, "dma_tx");
      if (s.sent[chunk]) begin
        write_owner.delete(addr);
        written[addr] = receive_data(s, chunk);
      end
      return s.slot[chunk];
    endfunction

    // Returns the instance id, or -1
    function int on_completion(int step, int comm, int status, longint cycle);
      int id = active[step];
      ccs_step s;
      if (id < 0) begin
        error($sformatf("completion of step %0d at cycle %0d, which is not live", step, cycle));
        return -1;
      end
      s = steps[id];
      if (s.comm != comm)
        error($sformatf("completion of %s names communicator %0d", name(s), comm));
      if (status != predict_status(s))
        error($sformatf("completion of %s with status %0d, expected %0d", name(s), status, predict_status(s)));
      if (s.moves_data() && s.sent_count < s.chunks)
        error($sformatf("completion of %s at cycle %0d with %0d of %0d chunks sent", name(s), cycle, s.sent_count, s.chunks));
      foreach (s.sent_cycle[i])
        if (s.sent[i] && s.sent_cycle[i] > cycle)
          error($sformatf("completion of %s before its chunk %0d left", name(s), i));
      foreach (s.preds[i]) begin
        longint pred_at = finished_at(s.preds[i]);
        if (pred_at < 0 || pred_at > cycle)
          error($sformatf("completion of %s at cycle %0d before predecessor %s had finished",
                          name(s), cycle, name(steps[s.preds[i]])));
      end
      s.completed = 1;
      s.completion_cycle = cycle;
      void'(finished_at(id));
      active[step] = -1;
      for (int i = 0; i < s.chunks && s.dir == 0 && s.moves_data(); i++)
        read_owner.delete(chunk_addr(s, i));
      completions++;
      if (s.rejected)
        rejected_completions++;
      if (s.barrier())
        barrier_completions++;
      return id;
    endfunction

    function void on_credit(int dest, int buffer_class);
      outstanding[dest][buffer_class]--;
      if (outstanding[dest][buffer_class] < 0)
        error($sformatf("credit returned to destination %0d class %0d with none in flight", dest, buffer_class));
    endfunction

    // Abandon every live step at a core reset
    function void core_reset();
      epoch++;
      foreach (active[n]) begin
        if (active[n] >= 0)
          steps[active[n]].abandoned = 1;
        active[n] = -1;
      end
      foreach (steps[i])
        if (!steps[i].completed)
          steps[i].abandoned = 1;
      read_owner.delete();
      write_owner.delete();
      foreach (slot_owner[s]) begin
        slot_owner[s] = -1;
        slot_free_cycle[s] = -1;
      end
      foreach (outstanding[d, c])
        outstanding[d][c] = 0;
      requests_since_reset = 0;
      cfg.clear();
    endfunction

    // Check that every step completed and every credit came back
    function void final_check();
      int lost = 0;
      foreach (steps[i]) begin
        ccs_step s = steps[i];
        if (s.epoch != epoch || s.abandoned)
          continue;
        if (!s.completed) begin
          lost++;
          if (lost <= 5)
            error($sformatf("%s never completed (%s, %0d of %0d chunks requested, %0d sent)",
                            name(s), s.issued ? "issued" : "never taken", s.next_request, s.chunks, s.sent_count));
        end
      end
      if (lost > 5)
        error($sformatf("%0d steps never completed", lost));
      foreach (outstanding[d, c])
        if (outstanding[d][c] != 0)
          error($sformatf("%0d credits of destination %0d class %0d never came back", outstanding[d][c], d, c));
      foreach (slot_owner[s])
        if (slot_owner[s] >= 0)
          error($sformatf("slot %0d still holds chunk %0d of instance %0d", s, slot_owner[s] % 256, slot_owner[s] / 256));
    endfunction

    function int live_steps();
      int count = 0;
      foreach (active[n])
        if (active[n] >= 0)
          count++;
      return count;
    endfunction
  endclass

endpackage
