// Packet buffer reference model
package pb_model_pkg;

  localparam int BANKS = 8;
  localparam int NODES = BANKS + 1;
  localparam int FRAMES = 64;
  localparam int MAX_SMALL_FRAMES = 56;
  localparam int CONTEXTS = 16;
  localparam int READ_LATENCY = 14;
  localparam int MAX_LENGTH = 16383;

  // Bank node register addresses
  localparam int REG_SMALL_FRAMES = 0;
  localparam int REG_SMALL_BORROW = 1;
  localparam int REG_LARGE_BORROW = 2;
  localparam int REG_ECC_INJECT = 3;
  localparam int REG_CORRECTED = 4;
  localparam int REG_UNCORRECTABLE = 5;
  localparam int REG_FREE_SMALL_LOW = 6;
  localparam int REG_FREE_SMALL_HIGH = 7;
  localparam int REG_FREE_LARGE = 8;
  localparam int REG_POOL_SMALL = 9;

  // Top node register addresses
  localparam int TOP_FREE_SMALL_LOW = 0;
  localparam int TOP_FREE_SMALL_HIGH = 1;
  localparam int TOP_FREE_LARGE_LOW = 2;
  localparam int TOP_FREE_LARGE_HIGH = 3;
  localparam int TOP_CORRECTED = 4;
  localparam int TOP_UNCORRECTABLE = 5;

  typedef bit [511:0] word_t;
  typedef bit [10:0] cell_t;

  // Stored bits inverted by the memory models, by word address modulo 4
  // Each data SRAM inverts the same bits of its 128, so a mask covers codes 2k and 2k + 1 of every SRAM.
  typedef struct {
    bit [127:0] data[4];
    bit [63:0] check[4];
  } faults_t;

  typedef struct {
    int unsigned id;
    int length;
    bit [1:0] inject[BANKS];
    faults_t faults;
    longint eop_cycle;
  } packet_t;

  typedef struct {
    packet_t packet;
    bit [35:0] desc;
    bit discard;
    longint accept_cycle;
  } request_t;

  // Mix a 64-bit key
  function automatic bit [63:0] mix64(bit [63:0] key);
    bit [63:0] value;
    value = key + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // Build one word of a packet
  function automatic word_t packet_word(int unsigned id, int index);
    word_t word;
    for (int lane = 0; lane < 8; lane++)
      word[64 * lane +: 64] = mix64({id, index[23:0], lane[7:0]});
    return word;
  endfunction

  function automatic int words_of(int length);
    return (length + 63) / 64;
  endfunction

  function automatic int empty_of(int length);
    return words_of(length) * 64 - length;
  endfunction

  function automatic int cells_of(int length);
    if (length <= 128)
      return words_of(length);
    return (length + 255) / 256;
  endfunction

  function automatic bit is_large(int length);
    return length > 128;
  endfunction

  // Name the cell that holds word index of a packet
  function automatic int cell_index(int length, int index);
    return is_large(length) ? index / 4 : index;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Classify the errors in each code of a stored word
  // A code with one inverted bit is corrected, one with two is uncorrectable, and one with more is undefined.
  function automatic void code_errors(bit [511:0] data_flip, bit [63:0] check_flip, output bit single, output bit double,
                                      output bit beyond);
    int count;
    single = 0;
    double = 0;
    beyond = 0;
    for (int code = 0; code < 8; code++) begin
      count = $countones(data_flip[64 * code +: 64]) + $countones(check_flip[8 * code +: 8]);
      single |= count == 1;
      double |= count == 2;
      beyond |= count > 2;
    end
  endfunction

  function automatic int sum_of(int values[BANKS]);
    int total;
    total = 0;
    foreach (values[index])
      total += values[index];
    return total;
  endfunction

  // Pseudo-random source
  class pb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed);
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Configuration register model
  class pb_registers;
    int small_frames[BANKS];
    int small_borrow[BANKS];
    int large_borrow[BANKS];
    bit [1:0] ecc_inject[BANKS];

    function new();
      defaults();
    endfunction

    function void defaults();
      for (int bank = 0; bank < BANKS; bank++) begin
        small_frames[bank] = 32;
        small_borrow[bank] = 24;
        large_borrow[bank] = 31;
        ecc_inject[bank] = 0;
      end
    endfunction

    // Apply a ring write with the clamps of the bank node
    function void write(int node, int addr, int data);
      int bank;
      if (node < 1 || node > BANKS)
        return;
      bank = node - 1;
      case (addr)
        REG_SMALL_FRAMES: begin
          small_frames[bank] = clamp(data, 1, MAX_SMALL_FRAMES);
          small_borrow[bank] = clamp(small_borrow[bank], 0, MAX_SMALL_FRAMES - small_frames[bank]);
          large_borrow[bank] = clamp(large_borrow[bank], 0, small_frames[bank] - 1);
        end
        REG_SMALL_BORROW: small_borrow[bank] = clamp(data, 0, MAX_SMALL_FRAMES - small_frames[bank]);
        REG_LARGE_BORROW: large_borrow[bank] = clamp(data, 0, small_frames[bank] - 1);
        REG_ECC_INJECT: ecc_inject[bank] = data[1:0];
        default: ;
      endcase
    endfunction

    // Give the value of a settings register, or known = 0 for a status one
    function int setting(int node, int addr, output bit known, output bit [7:0] mask);
      int bank;
      known = 1;
      mask = 8'hFF;
      if (node < 1 || node > BANKS) begin
        known = addr > TOP_UNCORRECTABLE;
        return 0;
      end
      bank = node - 1;
      case (addr)
        REG_SMALL_FRAMES: return small_frames[bank];
        REG_SMALL_BORROW: return small_borrow[bank];
        REG_LARGE_BORROW: return large_borrow[bank];
        REG_ECC_INJECT: begin
          mask = 8'h03;
          return ecc_inject[bank];
        end
        REG_CORRECTED, REG_UNCORRECTABLE, REG_FREE_SMALL_LOW, REG_FREE_SMALL_HIGH, REG_FREE_LARGE, REG_POOL_SMALL: begin
          known = 0;
          return 0;
        end
        default: return 0;
      endcase
    endfunction

    function int small_low(int bank);
      return small_frames[bank] - large_borrow[bank];
    endfunction

    function int small_high(int bank);
      return small_frames[bank] + small_borrow[bank];
    endfunction
  endclass

  // Packet store, read stream and counters
  class pb_model;
    int errors;
    int max_errors;
    longint cycle;
    pb_registers settings;

    packet_t written[$];
    request_t stored[cell_t];
    int unsigned owner[cell_t];
    request_t reads[$];
    int read_index;

    int unsigned packets_written;
    int unsigned descriptors;
    int unsigned requests;
    int unsigned discards;
    int unsigned packets_read;
    longint unsigned words_read;

    int corrected[BANKS];
    int uncorrectable[BANKS];
    int corrected_total;
    int uncorrectable_total;
    bit bank_counts_exact;
    bit total_counts_exact;

    longint accept_cycles[$];
    longint last_word_cycles[$];
    int reads_finished;
    int busy_peak;

    longint last_latency;
    int last_latency_bank;
    bit latency_seen;

    function new();
      settings = new();
      errors = 0;
      max_errors = 20;
      cycle = 0;
      read_index = 0;
      packets_written = 0;
      descriptors = 0;
      requests = 0;
      discards = 0;
      packets_read = 0;
      words_read = 0;
      reads_finished = 0;
      busy_peak = 0;
      last_latency = 0;
      last_latency_bank = 0;
      latency_seen = 0;
      clear_counts();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_errors)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void clear_counts();
      for (int bank = 0; bank < BANKS; bank++) begin
        corrected[bank] = 0;
        uncorrectable[bank] = 0;
      end
      corrected_total = 0;
      uncorrectable_total = 0;
      bank_counts_exact = 1;
      total_counts_exact = 1;
    endfunction

    function int live();
      return written.size() + stored.num() + reads.size();
    endfunction

    // Note the last word of a packet taken by the slice
    function void packet_done(packet_t packet);
      packet.eop_cycle = cycle;
      written.push_back(packet);
      packets_written++;
    endfunction

    function bit [1:0] word_inject(request_t entry, int index, output bit known);
      int cell_number;
      bit uniform;
      cell_number = cell_index(entry.packet.length, index);
      known = 1;
      if (cell_number == 0)
        return entry.packet.inject[entry.desc[10:8]];
      if (cell_number == 1)
        return entry.packet.inject[entry.desc[21:19]];
      uniform = 1;
      for (int bank = 1; bank < BANKS; bank++)
        uniform &= entry.packet.inject[bank] == entry.packet.inject[0];
      known = uniform;
      return entry.packet.inject[0];
    endfunction

    // Give the stored bits that are inverted in a word of a packet
    function automatic void word_flips(request_t entry, int index, output bit [511:0] data_flip, output bit [63:0] check_flip,
                                       output bit known);
      bit [1:0] inject;
      int key;
      int cell_number;
      inject = word_inject(entry, index, known);
      cell_number = cell_index(entry.packet.length, index);
      if (is_large(entry.packet.length))
        key = index % 4;
      else
        key = cell_number == 0 ? int'(entry.desc[1:0]) : int'(entry.desc[12:11]);
      data_flip = {4{entry.packet.faults.data[key]}};
      data_flip[1:0] ^= inject;
      check_flip = entry.packet.faults.check[key];
    endfunction

    // Check a descriptor against the oldest written packet
    function request_t take_descriptor(bit [39:0] desc);
      request_t entry;
      cell_t head;
      cell_t second;
      int length;
      int cells;
      entry.discard = 0;
      entry.accept_cycle = 0;
      entry.desc = desc[35:0];
      head = desc[10:0];
      second = desc[21:11];
      length = desc[35:22];
      descriptors++;
      if (written.size() == 0) begin
        fail($sformatf("descriptor %h with no written packet outstanding", desc));
        entry.packet.id = 0;
        entry.packet.length = length;
        return entry;
      end
      entry.packet = written.pop_front();
      cells = cells_of(entry.packet.length);
      if (desc[39:36] != 0)
        fail($sformatf("descriptor %h of packet %0d has reserved bits %h", desc, entry.packet.id, desc[39:36]));
      if (length != entry.packet.length)
        fail($sformatf("descriptor %h of packet %0d: length %0d, expected %0d", desc, entry.packet.id, length, entry.packet.length));
      if ((cells == 1) != (head == second))
        fail($sformatf("descriptor %h of packet %0d (%0d cells): head %h, second %h", desc, entry.packet.id, cells, head, second));
      if (is_large(entry.packet.length) && (head[1:0] != 0 || second[1:0] != 0))
        fail($sformatf("descriptor %h of packet %0d names a large cell off a frame start", desc, entry.packet.id));
      if (owner.exists(head))
        fail($sformatf("descriptor %h of packet %0d: head %h is also in live packet %0d", desc, entry.packet.id, head, owner[head]));
      if (cells > 1 && owner.exists(second))
        fail($sformatf("descriptor %h of packet %0d: second %h is also in live packet %0d", desc, entry.packet.id, second, owner[second]));
      if (stored.exists(head))
        fail($sformatf("descriptor %h of packet %0d repeats head %h", desc, entry.packet.id, head));
      owner[head] = entry.packet.id;
      if (cells > 1)
        owner[second] = entry.packet.id;
      stored[head] = entry;
      return entry;
    endfunction

    // Take a dequeue request that the slice accepted
    function void accept(bit [35:0] desc, bit discard);
      request_t entry;
      cell_t head;
      head = desc[10:0];
      requests++;
      if (!stored.exists(head) || stored[head].desc != desc) begin
        fail($sformatf("request %h names no stored packet", desc));
        return;
      end
      entry = stored[head];
      stored.delete(head);
      owner.delete(desc[10:0]);
      owner.delete(desc[21:11]);
      entry.discard = discard;
      entry.accept_cycle = cycle;
      if (discard) begin
        discards++;
        return;
      end
      reads.push_back(entry);
      accept_cycles.push_back(cycle);
      last_word_cycles.push_back(-1);
    endfunction

    // Check one word on the read port
    function void read_word(word_t data, bit sop, bit eop, bit [5:0] empty, bit err);
      request_t entry;
      int words;
      bit [511:0] data_flip;
      bit [63:0] check_flip;
      bit single;
      bit double;
      bit beyond;
      bit known;
      int cell_number;
      int bank;
      if (reads.size() == 0) begin
        fail($sformatf("read word with no read outstanding (sop %b eop %b)", sop, eop));
        return;
      end
      entry = reads[0];
      words = words_of(entry.packet.length);
      word_flips(entry, read_index, data_flip, check_flip, known);
      code_errors(data_flip, check_flip, single, double, beyond);
      known &= !beyond;
      if (sop != (read_index == 0))
        fail($sformatf("packet %0d word %0d: sop %b", entry.packet.id, read_index, sop));
      if (eop != (read_index == words - 1))
        fail($sformatf("packet %0d word %0d of %0d: eop %b", entry.packet.id, read_index, words, eop));
      if (empty != (eop ? empty_of(entry.packet.length) : 0))
        fail($sformatf("packet %0d word %0d: empty %0d, expected %0d", entry.packet.id, read_index, empty,
                       eop ? empty_of(entry.packet.length) : 0));
      if (known && err != double)
        fail($sformatf("packet %0d word %0d: err %b, expected %b (data bits %h and check bits %h inverted)", entry.packet.id,
                       read_index, err, double, data_flip, check_flip));
      if (known && !double && data != packet_word(entry.packet.id, read_index))
        fail($sformatf("packet %0d (length %0d, desc %h) word %0d: data differs in bits %h (data bits %h and check bits %h inverted)",
                       entry.packet.id, entry.packet.length, entry.desc, read_index, data ^ packet_word(entry.packet.id, read_index),
                       data_flip, check_flip));
      if (!known && !err && data != packet_word(entry.packet.id, read_index))
        fail($sformatf("packet %0d word %0d: data differs without err", entry.packet.id, read_index));

      // Count ECC events
      cell_number = cell_index(entry.packet.length, read_index);
      bank = cell_number == 0 ? entry.desc[10:8] : entry.desc[21:19];
      if (!known)
        total_counts_exact = 0;
      if (cell_number > 1 && (single || double || !known))
        bank_counts_exact = 0;
      if (double) begin
        uncorrectable_total++;
        if (cell_number <= 1)
          uncorrectable[bank]++;
      end
      if (single) begin
        corrected_total++;
        if (cell_number <= 1)
          corrected[bank]++;
      end

      // Note the read latency of a first word
      if (read_index == 0) begin
        last_latency = cycle - entry.accept_cycle;
        last_latency_bank = entry.desc[10:8];
        latency_seen = 1;
      end
      words_read++;
      read_index++;
      if (read_index == words) begin
        read_index = 0;
        packets_read++;
        void'(reads.pop_front());
        last_word_cycles[reads_finished] = cycle;
        reads_finished++;
      end
    endfunction

    // Drop every packet at a core reset
    function void core_reset();
      written.delete();
      stored.delete();
      owner.delete();
      reads.delete();
      read_index = 0;
      check_contexts();
      accept_cycles.delete();
      last_word_cycles.delete();
      reads_finished = 0;
    endfunction

    // Check that no more than 16 reads held a context at once
    // A read leaves the top eight cycles before the bench takes its word. A request taken more than nine cycles before a
    // packet's last word therefore met that packet's context still in use, with one edge allowed for freeing it.
    function void check_contexts();
      int busy;
      int first;
      first = 0;
      for (int index = 0; index < accept_cycles.size(); index++) begin
        while (first < index && last_word_cycles[first] >= 0 && last_word_cycles[first] <= accept_cycles[index] + READ_LATENCY - 5)
          first++;
        busy = 0;
        for (int other = first; other <= index; other++)
          if (last_word_cycles[other] < 0 || last_word_cycles[other] > accept_cycles[index] + READ_LATENCY - 5)
            busy++;
        if (busy > busy_peak)
          busy_peak = busy;
        if (busy > CONTEXTS)
          fail($sformatf("read request taken at cycle %0d while %0d earlier reads still had reads to launch", accept_cycles[index],
                         busy - 1));
      end
    endfunction

    // Give the most reads in flight at once among the reads taken from index first on
    function int peak_from(int first);
      int peak;
      int busy;
      peak = 0;
      for (int index = first; index < accept_cycles.size(); index++) begin
        busy = 0;
        for (int other = first; other <= index; other++)
          if (last_word_cycles[other] < 0 || last_word_cycles[other] > accept_cycles[index] + READ_LATENCY - 5)
            busy++;
        if (busy > peak)
          peak = busy;
      end
      return peak;
    endfunction

    // Check the ECC counts read over the ring
    function void check_ecc_counts(int bank_corrected[BANKS], int bank_uncorrectable[BANKS], int top_corrected, int top_uncorrectable);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_counts_exact && bank_corrected[bank] != corrected[bank] % 256)
          fail($sformatf("bank %0d CORRECTED reads %0d, expected %0d", bank, bank_corrected[bank], corrected[bank] % 256));
        if (bank_counts_exact && bank_uncorrectable[bank] != uncorrectable[bank] % 256)
          fail($sformatf("bank %0d UNCORRECTABLE reads %0d, expected %0d", bank, bank_uncorrectable[bank], uncorrectable[bank] % 256));
      end
      if (top_corrected != sum_of(bank_corrected) % 256)
        fail($sformatf("top CORRECTED reads %0d, the banks sum to %0d", top_corrected, sum_of(bank_corrected) % 256));
      if (top_uncorrectable != sum_of(bank_uncorrectable) % 256)
        fail($sformatf("top UNCORRECTABLE reads %0d, the banks sum to %0d", top_uncorrectable, sum_of(bank_uncorrectable) % 256));
      if (total_counts_exact && top_corrected != corrected_total % 256)
        fail($sformatf("top CORRECTED reads %0d, expected %0d", top_corrected, corrected_total % 256));
      if (total_counts_exact && top_uncorrectable != uncorrectable_total % 256)
        fail($sformatf("top UNCORRECTABLE reads %0d, expected %0d", top_uncorrectable, uncorrectable_total % 256));
    endfunction

    // Check the free counts of an idle slice
    function void check_idle_counts(int pool_small[BANKS], int free_small[BANKS], int free_large[BANKS], int top_small, int top_large,
                                    bit settled);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (free_small[bank] != 4 * pool_small[bank])
          fail($sformatf("idle bank %0d: %0d free small cells in %0d small frames", bank, free_small[bank], pool_small[bank]));
        if (free_large[bank] != FRAMES - pool_small[bank])
          fail($sformatf("idle bank %0d: %0d free large cells with %0d small frames", bank, free_large[bank], pool_small[bank]));
        if (pool_small[bank] < settings.small_low(bank) || pool_small[bank] > settings.small_high(bank))
          fail($sformatf("idle bank %0d: %0d small frames, bounds %0d to %0d", bank, pool_small[bank], settings.small_low(bank),
                         settings.small_high(bank)));
        if (settled && pool_small[bank] != settings.small_frames[bank])
          fail($sformatf("idle bank %0d: %0d small frames, configured %0d", bank, pool_small[bank], settings.small_frames[bank]));
      end
      if (top_small != sum_of(free_small))
        fail($sformatf("idle top FREE_SMALL %0d, banks sum to %0d", top_small, sum_of(free_small)));
      if (top_large != sum_of(free_large))
        fail($sformatf("idle top FREE_LARGE %0d, banks sum to %0d", top_large, sum_of(free_large)));
    endfunction
  endclass

endpackage
