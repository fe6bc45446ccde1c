// Slice bench drivers and monitors
package pb_bench_pkg;
  import pb_model_pkg::*;

  typedef struct {
    int node;
    bit write;
    int addr;
    int data;
    bit [7:0] status;
    int tag;
    longint entry_cycle;
  } frame_t;

  // Wait conditions
  localparam int WRITES_DONE = 1;
  localparam int DESCRIPTORS = 2;
  localparam int READS_DONE = 3;
  localparam int IDLE = 4;
  localparam int RING_BACK = 5;
  localparam int REQUESTS = 6;

  class pb_bench;
    pb_model model;
    pb_random random;
    string test_name;
    longint cycle;
    longint watchdog_cycles;
    longint watchdog_base;
    bit stop;

    // Core reset state
    bit core_in_reset;
    int edges_since_release;
    bit core_reset_seen;
    bit reset_pulse;

    // Write side
    packet_t write_queue[$];
    packet_t write_packet;
    bit write_busy;
    int write_index;
    bit write_fired;
    int pause_left;
    int pause_percent;
    int pause_longest;
    bit noise;
    int unsigned next_id;
    longint words_written;
    bit expect_write_at_release;
    bit wr_valid;
    bit [511:0] wr_data;
    bit wr_sop;
    bit wr_eop;
    bit [5:0] wr_empty;
    bit [13:0] wr_len;
    faults_t faults;

    // Queue manager side
    int qm_percent;
    bit qm_hold;
    bit qm_ready;

    // Scheduler side
    bit [35:0] available[$];
    int available_words;
    bit [36:0] directed[$];
    bit sched_auto;
    bit sched_started;
    int hold_words;
    int sched_pause_percent;
    int discard_percent;
    bit random_order;
    bit sch_pending;
    longint sch_blocked;
    bit expect_quick_request;
    bit quick_armed;
    bit [35:0] quick_desc;
    longint quick_cycle;
    bit sch_valid;
    bit [39:0] sch_req;

    // Read side and throughput window
    longint first_read_cycle;
    bit measure;
    longint window_start;
    longint window_end;
    realtime window_start_time;
    realtime window_end_time;
    longint window_wr_bytes;
    longint window_rd_bytes;
    longint window_wr_idle;
    longint window_rd_idle;

    // Ring side
    frame_t ring_queue[$];
    frame_t ring_flight[$];
    frame_t ring_lost[$];
    int ring_results[int];
    int next_tag;
    longint ring_cycle;
    int ring_position;
    frame_t ring_frame;
    bit [7:0] ring_out[4];
    int ring_out_count;
    longint ring_out_first;
    int ring_high_edges;
    bit ring_in_reset;
    bit expect_ring_at_release;
    bit cfg_in_valid;
    bit [7:0] cfg_in_data;

    function new(string name, int seed);
      model = new();
      random = new(seed);
      test_name = name;
      cycle = 0;
      watchdog_cycles = 100000;
      watchdog_base = 0;
      stop = 0;
      core_in_reset = 1;
      edges_since_release = 0;
      core_reset_seen = 0;
      reset_pulse = 0;
      write_busy = 0;
      write_index = 0;
      write_fired = 0;
      pause_left = 0;
      pause_percent = 0;
      pause_longest = 4;
      noise = 0;
      next_id = 1;
      words_written = 0;
      expect_write_at_release = 0;
      wr_valid = 0;
      wr_data = '0;
      wr_sop = 0;
      wr_eop = 0;
      wr_empty = '0;
      wr_len = '0;
      foreach (faults.data[key]) begin
        faults.data[key] = '0;
        faults.check[key] = '0;
      end
      qm_percent = 100;
      qm_hold = 0;
      qm_ready = 0;
      available_words = 0;
      sched_auto = 0;
      sched_started = 0;
      hold_words = 0;
      sched_pause_percent = 0;
      discard_percent = 0;
      random_order = 0;
      sch_pending = 0;
      sch_blocked = 0;
      expect_quick_request = 0;
      quick_armed = 0;
      quick_desc = '0;
      quick_cycle = 0;
      sch_valid = 0;
      sch_req = '0;
      first_read_cycle = -1;
      measure = 0;
      window_start = -1;
      window_end = -1;
      window_start_time = 0;
      window_end_time = 0;
      window_wr_bytes = 0;
      window_rd_bytes = 0;
      window_wr_idle = 0;
      window_rd_idle = 0;
      next_tag = 1;
      ring_cycle = 0;
      ring_position = 0;
      ring_out_count = 0;
      ring_out_first = 0;
      ring_high_edges = 0;
      ring_in_reset = 1;
      expect_ring_at_release = 0;
      cfg_in_valid = 0;
      cfg_in_data = '0;
    endfunction

    function void fail(string message);
      model.fail(message);
    endfunction

    // Set the bits that the memory models invert in every word written from now on
    function void set_faults(faults_t value);
      faults = value;
      fakeram_256x128_faults::flip = value.data;
      fakeram_256x64_faults::flip = value.check;
    endfunction

    function void fatal(string message);
      model.fail(message);
      stop = 1;
    endfunction

    // Print the totals and give the verdict
    function bit summary(int protocol_errors);
      model.check_contexts();
      $display("%s: %0d packets written, %0d descriptors, %0d read, %0d discarded, %0d words read, peak of %0d reads in flight",
               test_name, model.packets_written, model.descriptors, model.packets_read, model.discards, model.words_read,
               model.busy_peak);
      $display("%s: %0d model errors, %0d protocol errors, %0d cycles", test_name, model.errors, protocol_errors, cycle);
      return model.errors == 0 && protocol_errors == 0;
    endfunction

    function bit in_window();
      return window_start >= 0 && cycle >= window_start && cycle < window_end;
    endfunction

    // Sample the clk-side ports at a rising edge
    function void sample_core(logic rst_n, logic wr_ready, logic qm_valid, logic [39:0] qm_desc, logic sch_ready, logic rd_valid,
                              logic [511:0] rd_data, logic rd_sop, logic rd_eop, logic [5:0] rd_empty, logic rd_err, realtime now);
      request_t entry;
      int words;
      cycle++;
      model.cycle = cycle;
      if (cycle - watchdog_base > watchdog_cycles)
        fatal($sformatf("watchdog: the test passed %0d cycles", watchdog_cycles));

      // Take a read word. The first edge of a run shows the power-up state, which gate-level runs
      // start at random, so nothing is taken there, as the checker exempts that edge too.
      if (rd_valid === 1'b1 && cycle > 1) begin
        model.read_word(rd_data, rd_sop === 1'b1, rd_eop === 1'b1, rd_empty, rd_err === 1'b1);
        if (first_read_cycle < 0)
          first_read_cycle = cycle;
        if (in_window())
          window_rd_bytes += rd_eop === 1'b1 ? 64 - int'(rd_empty) : 64;
      end
      else if (in_window())
        window_rd_idle++;

      // Enter a core reset
      // A pulse of rst_n between two edges resets the core at the next two edges, which this edge stands for.
      if (rst_n !== 1'b1 || reset_pulse) begin
        reset_pulse = 0;
        if (!core_in_reset) begin
          $display("cycle %0d: core reset", cycle);
          model.core_reset();
          available.delete();
          available_words = 0;
          write_busy = 0;
          sch_pending = 0;
          core_reset_seen = 1;
        end
        core_in_reset = 1;
        edges_since_release = 0;
        return;
      end
      core_in_reset = 0;
      if (edges_since_release < 1000)
        edges_since_release++;

      // Check the first write after a core reset
      if (expect_write_at_release && edges_since_release == 4) begin
        if (!wr_valid || wr_ready !== 1'b1)
          fail($sformatf("fourth edge after the core reset: wr_valid %b wr_ready %b, the word must be taken", wr_valid, wr_ready));
        else
          $display("cycle %0d: first word after the core reset taken at the fourth edge", cycle);
        expect_write_at_release = 0;
      end

      // Take a written word
      if (wr_valid && wr_ready === 1'b1) begin
        words = words_of(write_packet.length);
        if (!write_busy)
          fail("a word was taken while none was offered");
        if (in_window())
          window_wr_bytes += write_index == words - 1 ? 64 - empty_of(write_packet.length) : 64;
        write_index++;
        write_fired = 1;
        words_written++;
        if (write_index == words) begin
          model.packet_done(write_packet);
          write_busy = 0;
        end
      end
      else if (in_window())
        window_wr_idle++;

      // Take a descriptor
      if (qm_valid === 1'b1 && qm_ready) begin
        entry = model.take_descriptor(qm_desc);
        available.push_back(entry.desc);
        available_words += words_of(entry.packet.length);
        if (expect_quick_request && !quick_armed) begin
          quick_armed = 1;
          quick_desc = entry.desc;
          quick_cycle = cycle;
        end
      end

      // Take a request
      if (sch_valid && sch_ready === 1'b1) begin
        model.accept(sch_req[35:0], sch_req[36]);
        sch_pending = 0;
        if (quick_armed && sch_req[35:0] == quick_desc) begin
          if (cycle != quick_cycle + 1)
            fail($sformatf("request for descriptor %h taken %0d cycles after it, expected the next cycle", quick_desc,
                           cycle - quick_cycle));
          else
            $display("cycle %0d: descriptor %h returned and taken in the next cycle", cycle, quick_desc);
          quick_armed = 0;
          expect_quick_request = 0;
        end
      end
      else if (sch_valid)
        sch_blocked++;

      // Place the throughput window
      if (measure && window_start < 0 && first_read_cycle > 0) begin
        window_start = first_read_cycle + 256;
        window_end = window_start + 2048;
      end
      if (cycle == window_start)
        window_start_time = now;
      if (cycle == window_end)
        window_end_time = now;
    endfunction

    // Drive the clk-side inputs at a falling edge
    function void drive_core();
      if (core_reset_seen) begin
        core_reset_seen = 0;
        pause_left = 0;
        write_fired = 0;
        sch_valid = 0;
      end
      drive_write();
      qm_ready = qm_hold ? 1'b0 : qm_percent >= 100 ? 1'b1 : random.chance(qm_percent);
      drive_scheduler();
    endfunction

    function void drive_write();
      int words;

      // Pause inside a large cell
      if (write_fired && write_busy && is_large(write_packet.length) && write_index % 4 != 0 && pause_percent > 0
          && random.chance(pause_percent))
        pause_left = random.range(1, pause_longest);
      write_fired = 0;

      // Start the next packet
      if (!write_busy && pause_left == 0 && write_queue.size() > 0) begin
        write_packet = write_queue.pop_front();
        write_packet.inject = model.settings.ecc_inject;
        write_packet.faults = faults;
        write_index = 0;
        write_busy = 1;
      end

      // Offer a word
      if (pause_left > 0) begin
        pause_left--;
        wr_valid = 0;
      end
      else if (write_busy) begin
        words = words_of(write_packet.length);
        wr_valid = 1;
        wr_data = packet_word(write_packet.id, write_index);
        wr_sop = write_index == 0;
        wr_eop = write_index == words - 1;
        wr_len = wr_sop ? 14'(write_packet.length) : noise ? 14'(random.next()) : 14'd0;
        wr_empty = wr_eop ? 6'(empty_of(write_packet.length)) : noise ? 6'(random.next()) : 6'd0;
      end
      else begin
        wr_valid = 0;
        if (noise) begin
          wr_sop = random.next() % 2;
          wr_eop = random.next() % 2;
        end
      end
    endfunction

    function void offer(bit [36:0] request);
      sch_valid = 1;
      sch_req = {3'(random.next()), request};
      sch_pending = 1;
    endfunction

    function void drive_scheduler();
      int index;
      bit [35:0] desc;
      if (sch_pending)
        return;
      sch_valid = 0;
      if (directed.size() > 0) begin
        offer(directed.pop_front());
        return;
      end
      if (!sched_auto || available.size() == 0)
        return;
      if (!sched_started && available_words < hold_words)
        return;
      sched_started = 1;
      if (sched_pause_percent > 0 && random.chance(sched_pause_percent))
        return;
      index = random_order ? random.range(0, available.size() - 1) : 0;
      desc = take_available(index);
      offer({discard_percent > 0 && random.chance(discard_percent), desc});
    endfunction

    // Sample the ring output at a rising edge of cfg_clk
    function void sample_ring(logic cfg_rst_n, logic cfg_out_valid, logic [7:0] cfg_out_data);
      ring_cycle++;
      if (cfg_rst_n !== 1'b1) begin
        if (!ring_in_reset) begin
          $display("cycle %0d: ring reset", cycle);
          foreach (ring_flight[index]) begin
            $display("cycle %0d: ring frame %0d lost in the reset", cycle, ring_flight[index].tag);
            ring_results[ring_flight[index].tag] = -1;
          end
          ring_flight.delete();
          model.settings.defaults();
          model.clear_counts();
        end
        ring_in_reset = 1;
        ring_high_edges = 0;
        ring_out_count = 0;
        return;
      end
      ring_in_reset = 0;
      if (ring_high_edges < 1000)
        ring_high_edges++;
      if (cfg_out_valid === 1'b1) begin
        if (ring_out_count == 0)
          ring_out_first = ring_cycle;
        ring_out[ring_out_count] = cfg_out_data;
        ring_out_count++;
        if (ring_out_count == 4) begin
          check_frame();
          ring_out_count = 0;
        end
      end
      else
        ring_out_count = 0;
    endfunction

    // Check a frame that came back around the ring
    function void check_frame();
      frame_t frame;
      bit addressed;
      bit known;
      bit [7:0] mask;
      int value;
      if (ring_flight.size() == 0) begin
        fail($sformatf("ring frame %h %h %h %h came out with none in flight", ring_out[0], ring_out[1], ring_out[2], ring_out[3]));
        return;
      end
      frame = ring_flight.pop_front();
      addressed = frame.node >= 0 && frame.node < NODES;
      if (ring_out[0] != 8'(frame.node - NODES))
        fail($sformatf("ring frame %0d: node byte %0d, expected %0d", frame.tag, ring_out[0], 8'(frame.node - NODES)));
      if (ring_out[1] != {frame.write, 7'(frame.addr)})
        fail($sformatf("ring frame %0d: command byte %h, expected %h", frame.tag, ring_out[1], {frame.write, 7'(frame.addr)}));
      if (ring_out[3] != (frame.status | 8'(addressed)))
        fail($sformatf("ring frame %0d to node %0d: status %h, expected %h", frame.tag, frame.node, ring_out[3],
                       frame.status | 8'(addressed)));
      if (ring_out_first - frame.entry_cycle != NODES)
        fail($sformatf("ring frame %0d took %0d cycles, expected %0d", frame.tag, ring_out_first - frame.entry_cycle, NODES));
      if (frame.write || !addressed) begin
        if (ring_out[2] != 8'(frame.data))
          fail($sformatf("ring frame %0d: data byte %h changed from %h", frame.tag, ring_out[2], 8'(frame.data)));
        if (frame.write && addressed)
          model.settings.write(frame.node, frame.addr, frame.data);
        ring_results[frame.tag] = ring_out[2];
        return;
      end
      value = model.settings.setting(frame.node, frame.addr, known, mask);
      if (known && (ring_out[2] & mask) != (8'(value) & mask))
        fail($sformatf("ring read of node %0d address %h: %0d, expected %0d", frame.node, frame.addr, ring_out[2] & mask,
                       8'(value) & mask));
      ring_results[frame.tag] = ring_out[2];
    endfunction

    // Drive the ring input at a falling edge of cfg_clk
    function void drive_ring(logic cfg_rst_n);
      if (ring_position == 4) begin
        cfg_in_valid = 0;
        ring_position = 0;
        return;
      end
      if (ring_position == 0) begin
        cfg_in_valid = 0;
        if (cfg_rst_n !== 1'b1 && ring_lost.size() > 0)
          ring_frame = ring_lost.pop_front();
        else if (cfg_rst_n === 1'b1 && ring_high_edges >= 2 && ring_queue.size() > 0) begin
          ring_frame = ring_queue.pop_front();
          ring_frame.entry_cycle = ring_cycle + 1;
          ring_flight.push_back(ring_frame);
          if (expect_ring_at_release) begin
            if (ring_high_edges != 2)
              fail($sformatf("first ring frame after the reset enters at edge %0d, expected 3", ring_high_edges + 1));
            else
              $display("cycle %0d: first ring frame after the reset enters at the third edge", cycle);
            expect_ring_at_release = 0;
          end
        end
        else
          return;
      end
      case (ring_position)
        0: cfg_in_data = 8'(ring_frame.node);
        1: cfg_in_data = {ring_frame.write, 7'(ring_frame.addr)};
        2: cfg_in_data = 8'(ring_frame.data);
        default: cfg_in_data = ring_frame.status;
      endcase
      cfg_in_valid = 1;
      ring_position++;
    endfunction

    // Queue packets for the write port
    function int queue_packet(int length);
      packet_t packet;
      packet.id = next_id;
      packet.length = length;
      packet.eop_cycle = 0;
      foreach (packet.inject[bank])
        packet.inject[bank] = 0;
      packet.faults = faults;
      next_id++;
      write_queue.push_back(packet);
      return words_of(length);
    endfunction

    function int queue_mixed(int count, int short_percent, int longest);
      int words;
      words = 0;
      repeat (count)
        words += queue_packet(random.chance(short_percent) ? random.range(1, 128) : random.range(129, longest));
      return words;
    endfunction

    function int queued_packets();
      return next_id - 1;
    endfunction

    // Take a stored descriptor off the scheduler's list
    function bit [35:0] take_available(int index);
      bit [35:0] desc;
      desc = available[index];
      available.delete(index);
      available_words -= words_of(desc[35:22]);
      return desc;
    endfunction

    function void request(int index, bit discard);
      directed.push_back({discard, take_available(index)});
    endfunction

    // Queue a ring frame
    function int ring_post(int node, bit write, int addr, int data);
      frame_t frame;
      frame.node = node;
      frame.write = write;
      frame.addr = addr;
      frame.data = write ? data : random.range(0, 255);
      frame.status = 8'(random.next()) & 8'hFE;
      frame.tag = next_tag;
      frame.entry_cycle = 0;
      next_tag++;
      ring_queue.push_back(frame);
      return frame.tag;
    endfunction

    function void ring_post_lost(int node, int addr, int data);
      frame_t frame;
      frame.node = node;
      frame.write = 1;
      frame.addr = addr;
      frame.data = data;
      frame.status = 0;
      frame.tag = 0;
      frame.entry_cycle = 0;
      ring_lost.push_back(frame);
    endfunction

    function int ring_take(int tag);
      int value;
      value = ring_results[tag];
      ring_results.delete(tag);
      return value;
    endfunction

    function bit condition_met(int condition, longint target);
      case (condition)
        WRITES_DONE: return write_queue.size() == 0 && !write_busy;
        DESCRIPTORS: return model.descriptors >= target;
        READS_DONE: return model.reads.size() == 0 && directed.size() == 0 && !sch_pending;
        IDLE: return write_queue.size() == 0 && !write_busy && model.live() == 0 && directed.size() == 0 && !sch_pending;
        REQUESTS: return model.requests >= target;
        default: return ring_results.exists(int'(target));
      endcase
    endfunction

    function string state_text();
      return $sformatf("queued %0d, writing %b, written without descriptor %0d, stored %0d, available %0d, reads %0d",
                       write_queue.size(), write_busy, model.written.size(), model.stored.num(), available.size(), model.reads.size());
    endfunction
  endclass

endpackage
