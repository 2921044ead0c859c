// Aulla-CCS bench agents and plans

package ccs_bench_pkg;
  import ccs_model_pkg::*;

  typedef int int_queue_t[$];

  // Answer sources for the two receive ports

  class ccs_answer;
    int slot = 0;
    chunk_t data = '0;
    longint due = 0;
    int buffer_class = 0;
  endclass

  class ccs_source;
    string label = "";
    ccs_model model;
    ccs_random rng;
    ccs_answer waiting[$];
    ccs_answer current;
    int beat = 0;
    longint present_cycle = 0;
    longint gap_until = 0;
    bit complained = 0;

    int delay_min = 0;
    int delay_max = 0;
    int gap_max = 0;
    bit shuffle = 0;
    bit hold_class[CLASS_COUNT] = '{default: 0};
    bit misnumber_next = 0;
    bit misnumber = 0;

    bit valid = 0;
    int out_slot = 0;
    int out_beat = 0;
    beat_t out_data = '0;

    longint slot_request[SLOT_COUNT] = '{default: 0};
    longint slot_present[SLOT_COUNT] = '{default: 0};
    longint slot_take[SLOT_COUNT] = '{default: 0};
    int chunks_answered = 0;
    int beats_taken = 0;

    function new(string label, ccs_model model, ccs_random rng);
      this.label = label;
      this.model = model;
      this.rng = rng;
      foreach (slot_request[s]) begin
        slot_request[s] = -1;
        slot_present[s] = -1;
        slot_take[s] = -1;
      end
    endfunction

    function void push(int slot, chunk_t data, int buffer_class, longint cycle);
      ccs_answer answer = new();
      answer.slot = slot;
      answer.data = data;
      answer.buffer_class = buffer_class;
      answer.due = cycle + rng.between(delay_min, delay_max);
      waiting.push_back(answer);
      slot_request[slot] = cycle;
      slot_present[slot] = -1;
      slot_take[slot] = -1;
    endfunction

    function int pending();
      return waiting.size() + (valid ? 1 : 0);
    endfunction

    // Step once per core edge with the ready seen before the edge
    function void step(bit ready, longint cycle, bit strict);
      if (valid && ready) begin
        beats_taken++;
        if (beat == 0)
          slot_take[current.slot] = cycle;
        if (beat == 3) begin
          valid = 0;
          current = null;
          chunks_answered++;
          gap_until = cycle + rng.between(0, gap_max);
        end else begin
          beat++;
          out_beat = (misnumber && beat == 2) ? 1 : beat;
          out_data = beat_of(current.data, beat);
        end
      end else if (valid && strict && !complained) begin
        if (beat > 0) begin
          model.error($sformatf("%s ready low for beat %0d of slot %0d at cycle %0d", label, beat, current.slot, cycle));
          complained = 1;
        end else if (cycle - present_cycle >= 3) begin
          model.error($sformatf("%s beat 0 of slot %0d waited past cycle %0d, more than three cycles", label, current.slot, cycle));
          complained = 1;
        end
      end

      if (!valid && cycle >= gap_until) begin
        int pick = -1;
        int eligible = 0;
        foreach (waiting[i]) begin
          if (waiting[i].due > cycle || hold_class[waiting[i].buffer_class])
            continue;
          eligible++;
          if (pick < 0 || (shuffle && rng.below(eligible) == 0))
            pick = i;
          if (!shuffle)
            break;
        end
        if (pick >= 0) begin
          current = waiting[pick];
          waiting.delete(pick);
          valid = 1;
          beat = 0;
          complained = 0;
          misnumber = misnumber_next;
          misnumber_next = 0;
          out_slot = current.slot;
          out_beat = 0;
          out_data = beat_of(current.data, 0);
          present_cycle = cycle + 1;
          slot_present[current.slot] = cycle + 1;
        end
      end
    endfunction
  endclass

  // Chunk assembly at a send port

  class ccs_sink;
    string label = "";
    ccs_model model;
    bit active = 0;
    int expect_beat = 0;
    bit [63:0] header = '0;
    chunk_t data = '0;
    longint first_cycle = 0;
    int cut_short = 0;

    function new(string label, ccs_model model);
      this.label = label;
      this.model = model;
    endfunction

    // Returns 1 when the fourth beat of a chunk has arrived
    function bit take(bit valid, int beat, bit [63:0] beat_header, beat_t beat_data, longint cycle);
      if (!valid) begin
        if (active) begin
          model.error($sformatf("%s gap after beat %0d at cycle %0d", label, expect_beat - 1, cycle));
          active = 0;
        end
        return 0;
      end
      if (beat == 0) begin
        if (active) begin
          model.error($sformatf("%s chunk cut short at beat %0d by a new beat 0 at cycle %0d", label, expect_beat, cycle));
          cut_short++;
        end
        active = 1;
        expect_beat = 1;
        header = beat_header;
        data[255:0] = beat_data;
        first_cycle = cycle;
        return 0;
      end
      if (!active) begin
        model.error($sformatf("%s beat %0d without beat 0 at cycle %0d", label, beat, cycle));
        return 0;
      end
      if (beat != expect_beat) begin
        model.error($sformatf("%s beat %0d where beat %0d was due at cycle %0d", label, beat, expect_beat, cycle));
        active = 0;
        return 0;
      end
      if (beat_header != header) begin
        model.error($sformatf("%s header changed within a chunk at cycle %0d (%h, then %h)", label, cycle, header, beat_header));
        active = 0;
        return 0;
      end
      data[beat*256 +: 256] = beat_data;
      expect_beat++;
      if (beat == 3) begin
        active = 0;
        return 1;
      end
      return 0;
    endfunction

    // Drop a chunk that a reset cut short
    function void drop();
      if (active)
        cut_short++;
      active = 0;
    endfunction
  endclass

  // Credit returns, one a cycle on each port

  class ccs_credit;
    longint due = 0;
    int dest = 0;
    int buffer_class = 0;
    int epoch = 0;
  endclass

  class ccs_credit_port;
    ccs_credit items[$];
    bit hold[DEST_COUNT][CLASS_COUNT];

    function new();
      clear_holds();
    endfunction

    function void push(int dest, int buffer_class, longint due, int epoch);
      ccs_credit credit = new();
      credit.dest = dest;
      credit.buffer_class = buffer_class;
      credit.due = due;
      credit.epoch = epoch;
      items.push_back(credit);
    endfunction

    function ccs_credit pop(longint cycle);
      foreach (items[i]) begin
        if (items[i].due <= cycle && !hold[items[i].dest][items[i].buffer_class]) begin
          ccs_credit credit = items[i];
          items.delete(i);
          return credit;
        end
      end
      return null;
    endfunction

    function void clear_holds();
      foreach (hold[d, c])
        hold[d][c] = 0;
    endfunction
  endclass

  // Host issuing planned steps under the step-number rules

  class ccs_host;
    ccs_model model;
    ccs_random rng;
    int plan[$];
    int free_numbers[$];
    bit lifo = 0;
    int lookahead = 16;

    function new(ccs_model model, ccs_random rng);
      this.model = model;
      this.rng = rng;
      reset();
    endfunction

    function void reset();
      int order[64];
      plan.delete();
      free_numbers.delete();
      foreach (order[n])
        order[n] = n;
      for (int n = 63; n > 0; n--) begin
        int other = rng.below(n + 1);
        int keep = order[n];
        order[n] = order[other];
        order[other] = keep;
      end
      foreach (order[n])
        free_numbers.push_back(order[n]);
    endfunction

    function void add(int id);
      plan.push_back(id);
    endfunction

    function bit preds_done(ccs_step s);
      foreach (s.preds[i])
        if (!model.steps[s.preds[i]].completed)
          return 0;
      return 1;
    endfunction

    function int numbers_needed(ccs_step s);
      int count = (s.number < 0) ? 1 : 0;
      foreach (s.succs[i])
        if (model.steps[s.succs[i]].number < 0)
          count++;
      return count;
    endfunction

    function int take_number();
      return free_numbers.pop_front();
    endfunction

    // Give a planned step a chosen step number
    function void claim(ccs_step s, int number);
      foreach (free_numbers[i])
        if (free_numbers[i] == number) begin
          free_numbers.delete(i);
          s.number = number;
          return;
        end
      $fatal(1, "step number %0d is not free", number);
    endfunction

    function void allocate(ccs_step s);
      if (s.number < 0)
        s.number = take_number();
      foreach (s.succs[i])
        if (model.steps[s.succs[i]].number < 0)
          model.steps[s.succs[i]].number = take_number();
    endfunction

    // Next instance to present at intake, or -1
    function int next();
      int limit = (plan.size() < lookahead) ? plan.size() : lookahead;
      for (int i = 0; i < limit; i++) begin
        ccs_step s = model.steps[plan[i]];
        if (s.defer && !preds_done(s))
          continue;
        if (numbers_needed(s) > free_numbers.size())
          continue;
        allocate(s);
        plan.delete(i);
        return s.id;
      end
      return -1;
    endfunction

    function void free_number(int id);
      int number = model.steps[id].number;
      if (lifo)
        free_numbers.push_front(number);
      else
        free_numbers.push_back(number);
    endfunction

    function bit idle();
      return plan.size() == 0;
    endfunction
  endclass

  // Plans

  class ccs_planner;
    ccs_model model;
    ccs_random rng;

    function new(ccs_model model, ccs_random rng);
      this.model = model;
      this.rng = rng;
    endfunction

    // Pull a block from a peer and forward it to another, round after round
    function void pipelines(ccs_host host, int_queue_t comms, int rounds, int chunk_min, int chunk_max,
                           int defer_pct = 0, bit full_forward = 0);
      int last_receive[COMM_COUNT];
      int last_send[COMM_COUNT];
      foreach (last_receive[m]) begin
        last_receive[m] = -1;
        last_send[m] = -1;
      end
      for (int round = 0; round < rounds; round++) begin
        foreach (comms[i]) begin
          int comm = comms[i];
          int chunks = rng.between(chunk_min, chunk_max);
          int peer_in = (comm * 3 + round) % 8;
          int peer_out = (peer_in + 1 + rng.below(7)) % 8;
          ccs_step receive = model.add_step(comm, round % 4, 1, peer_in, chunks);
          ccs_step forward;
          if (last_receive[comm] >= 0)
            model.link(last_receive[comm], receive.id);
          forward = model.add_forward(receive.id, (round + 1) % 4, peer_out, full_forward ? chunks : rng.between(1, chunks));
          if (last_send[comm] >= 0 && rng.percent(full_forward ? 25 : 50))
            model.link(last_send[comm], forward.id);
          receive.defer = rng.percent(defer_pct);
          forward.defer = rng.percent(defer_pct);
          host.add(receive.id);
          host.add(forward.id);
          last_receive[comm] = receive.id;
          last_send[comm] = forward.id;
          if (!full_forward && rng.percent(25)) begin
            ccs_step fresh = model.add_step(comm, rng.below(4), 0, rng.below(8), rng.between(chunk_min, chunk_max));
            host.add(fresh.id);
          end
        end
      end
    endfunction

    // Random dependency graph over recent steps
    function void random_graph(ccs_host host, int count, int_queue_t comms, int chunk_min, int chunk_max,
                               int barrier_pct, int max_preds, int defer_pct = 0, int garbage_pct = 0);
      int recent[$];
      for (int n = 0; n < count; n++) begin
        int comm = comms[rng.below(comms.size())];
        int chunks = rng.percent(barrier_pct) ? 0 : rng.between(chunk_min, chunk_max);
        int dir = rng.below(2);
        int preds = rng.below(max_preds + 1);
        ccs_step s;
        int forward_from = -1;
        if (dir == 0 && chunks > 0 && recent.size() > 0 && rng.percent(40)) begin
          int candidate = recent[rng.below(recent.size())];
          ccs_step r = model.steps[candidate];
          if (r.dir == 1 && r.chunks > 0 && !r.defer && r.succs.size() < MAX_SUCCESSORS && r.level < 3 && !has_forward(r))
            forward_from = candidate;
        end
        if (forward_from >= 0) begin
          ccs_step r = model.steps[forward_from];
          s = model.add_forward(forward_from, r.level + 1, rng.below(8), rng.between(1, r.chunks));
        end else begin
          s = model.add_step(comm, rng.below(4), dir, rng.below(8), chunks);
        end
        for (int p = 0; p < preds && recent.size() > 0; p++) begin
          int candidate = recent[rng.below(recent.size())];
          bit already = 0;
          foreach (s.preds[i])
            if (s.preds[i] == candidate)
              already = 1;
          if (!already && model.can_link(candidate, s.id))
            model.link(candidate, s.id);
        end
        s.defer = rng.percent(defer_pct);
        s.garbage_successors = rng.percent(garbage_pct);
        host.add(s.id);
        recent.push_back(s.id);
        if (recent.size() > 12)
          void'(recent.pop_front());
      end
    endfunction

    function bit has_forward(ccs_step r);
      foreach (r.succs[i])
        if (model.steps[r.succs[i]].source == r.id)
          return 1;
      return 0;
    endfunction

    // One-chunk steps, each waiting on two steps of the layer before
    function void butterfly(ccs_host host, int width, int layers, int chunks);
      int previous[$];
      int current[$];
      for (int layer = 0; layer < layers; layer++) begin
        current.delete();
        for (int i = 0; i < width; i++) begin
          ccs_step s = model.add_step(i % 8, layer % 4, i % 2, (layer + i) % 8, chunks);
          if (layer > 0) begin
            model.link(previous[i], s.id);
            model.link(previous[(i + 1) % width], s.id);
          end
          host.add(s.id);
          current.push_back(s.id);
        end
        previous = current;
      end
    endfunction
  endclass

endpackage
