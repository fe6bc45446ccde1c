// Reference model self-test
module pb_model_test;
  import pb_model_pkg::*;

  int failures = 0;
  int checks = 0;

  function automatic void expect_errors(pb_model model, int errors_before, int added, string what);
    checks++;
    if (model.errors - errors_before != added) begin
      failures++;
      $display("FAIL %s: %0d model errors, expected %0d", what, model.errors - errors_before, added);
    end
    else
      $display("ok   %s", what);
  endfunction

  function automatic void expect_value(int seen, int wanted, string what);
    checks++;
    if (seen != wanted) begin
      failures++;
      $display("FAIL %s: %0d, expected %0d", what, seen, wanted);
    end
    else
      $display("ok   %s", what);
  endfunction

  function automatic packet_t packet(int unsigned id, int length, bit [1:0] inject);
    packet_t made;
    made.id = id;
    made.length = length;
    made.eop_cycle = 0;
    foreach (made.inject[bank])
      made.inject[bank] = inject;
    return made;
  endfunction

  function automatic bit [39:0] desc(int length, int head, int second);
    return {4'b0, 14'(length), 11'(second), 11'(head)};
  endfunction

  // Read a whole packet back as the slice should
  function automatic void read_back(pb_model model, int unsigned id, int length, bit err);
    int words;
    words = words_of(length);
    for (int index = 0; index < words; index++)
      model.read_word(packet_word(id, index), index == 0, index == words - 1, index == words - 1 ? empty_of(length) : 0, err);
  endfunction

  // Check packet sizes
  task automatic test_sizes();
    expect_value(words_of(1), 1, "one byte takes a word");
    expect_value(words_of(65), 2, "65 bytes take two words");
    expect_value(empty_of(65), 63, "65 bytes leave 63 empty");
    expect_value(empty_of(64), 0, "64 bytes leave none empty");
    expect_value(cells_of(128), 2, "128 bytes take two small cells");
    expect_value(cells_of(129), 1, "129 bytes take one large cell");
    expect_value(cells_of(257), 2, "257 bytes take two large cells");
    expect_value(cells_of(MAX_LENGTH), 64, "the longest packet takes 64 large cells");
    expect_value(cell_index(1024, 5), 1, "word 5 of a large packet is in cell 1");
    expect_value(sum_of('{1, 2, 3, 4, 5, 6, 7, 8}), 36, "sum of eight counts");
    checks++;
    if (packet_word(1, 0) == packet_word(1, 1) || packet_word(1, 0) == packet_word(2, 0)) begin
      failures++;
      $display("FAIL packet words repeat");
    end
  endtask

  // Check the register clamps
  task automatic test_registers();
    pb_registers settings;
    bit known;
    bit [7:0] mask;
    settings = new();
    expect_value(settings.setting(1, REG_SMALL_FRAMES, known, mask), 32, "SMALL_FRAMES default");
    expect_value(settings.setting(8, REG_SMALL_BORROW, known, mask), 24, "SMALL_BORROW default");
    expect_value(settings.setting(8, REG_LARGE_BORROW, known, mask), 31, "LARGE_BORROW default");
    settings.write(1, REG_SMALL_FRAMES, 0);
    expect_value(settings.small_frames[0], 1, "SMALL_FRAMES 0 clamps to 1");
    expect_value(settings.large_borrow[0], 0, "LARGE_BORROW lowered to SMALL_FRAMES - 1");
    expect_value(settings.small_borrow[0], 24, "SMALL_BORROW kept within its bound");
    settings.write(1, REG_SMALL_FRAMES, 200);
    expect_value(settings.small_frames[0], 56, "SMALL_FRAMES 200 clamps to 56");
    expect_value(settings.small_borrow[0], 0, "SMALL_BORROW lowered to 56 - SMALL_FRAMES");
    settings.write(1, REG_SMALL_FRAMES, 10);
    settings.write(1, REG_SMALL_BORROW, 255);
    settings.write(1, REG_LARGE_BORROW, 255);
    expect_value(settings.small_borrow[0], 46, "SMALL_BORROW clamps to 46");
    expect_value(settings.large_borrow[0], 9, "LARGE_BORROW clamps to 9");
    expect_value(settings.small_low(0), 1, "lower bound of the small pool");
    expect_value(settings.small_high(0), 56, "upper bound of the small pool");
    settings.write(1, REG_SMALL_FRAMES, 4);
    expect_value(settings.small_borrow[0], 46, "SMALL_BORROW kept under its new bound");
    expect_value(settings.large_borrow[0], 3, "LARGE_BORROW lowered to 3");
    settings.write(2, REG_CORRECTED, 5);
    void'(settings.setting(2, REG_CORRECTED, known, mask));
    expect_value(known, 0, "CORRECTED is a status register");
    expect_value(settings.setting(0, 8'h40, known, mask), 0, "a missing top address reads 0");
    expect_value(known, 1, "a missing top address is known");
    settings.write(9, REG_SMALL_FRAMES, 3);
    expect_value(settings.small_frames[7], 32, "a write past the last bank changes nothing");
    settings.defaults();
    expect_value(settings.small_frames[0], 32, "defaults restored");
  endtask

  // Check the packet store and read stream
  task automatic test_store();
    pb_model model;
    request_t entry;
    int errors_before;
    model = new();
    model.max_errors = 0;

    // Accept a correct flow
    model.packet_done(packet(1, 64, 0));
    model.packet_done(packet(2, 200, 0));
    model.packet_done(packet(3, 100, 0));
    errors_before = model.errors;
    entry = model.take_descriptor(desc(64, 11'h105, 11'h105));
    entry = model.take_descriptor(desc(200, 11'h204, 11'h204));
    entry = model.take_descriptor(desc(100, 11'h310, 11'h411));
    model.accept(desc(200, 11'h204, 11'h204), 0);
    model.accept(desc(64, 11'h105, 11'h105), 1);
    model.accept(desc(100, 11'h310, 11'h411), 0);
    read_back(model, 2, 200, 0);
    read_back(model, 3, 100, 0);
    expect_errors(model, errors_before, 0, "store, discard and read back in request order");
    expect_value(model.packets_read, 2, "two packets read");
    expect_value(model.live(), 0, "nothing live after the reads");

    // Reject faults
    model.packet_done(packet(4, 64, 0));
    model.packet_done(packet(5, 64, 0));
    model.packet_done(packet(6, 300, 0));
    errors_before = model.errors;
    entry = model.take_descriptor(desc(65, 11'h001, 11'h001));
    expect_errors(model, errors_before, 1, "wrong length in a descriptor");
    errors_before = model.errors;
    entry = model.take_descriptor(desc(64, 11'h001, 11'h001));
    expect_errors(model, errors_before, 2, "head shared by two live packets");
    errors_before = model.errors;
    entry = model.take_descriptor(desc(300, 11'h102, 11'h108));
    expect_errors(model, errors_before, 1, "large cell off a frame start");
    errors_before = model.errors;
    model.accept(desc(64, 11'h002, 11'h002), 0);
    expect_errors(model, errors_before, 1, "request for no stored packet");
    model.core_reset();
    expect_value(model.live(), 0, "core reset drops every packet");

    // Check the read word faults
    model.packet_done(packet(7, 130, 0));
    entry = model.take_descriptor(desc(130, 11'h520, 11'h520));
    model.accept(desc(130, 11'h520, 11'h520), 0);
    errors_before = model.errors;
    model.read_word(packet_word(7, 0) ^ (512'b1 << 300), 1, 0, 0, 0);
    expect_errors(model, errors_before, 1, "one flipped data bit");
    model.read_word(packet_word(7, 1), 0, 0, 0, 0);
    errors_before = model.errors;
    model.read_word(packet_word(7, 2), 0, 1, 0, 0);
    expect_errors(model, errors_before, 1, "wrong empty count");
    model.packet_done(packet(8, 64, 0));
    entry = model.take_descriptor(desc(64, 11'h521, 11'h521));
    model.accept(desc(64, 11'h521, 11'h521), 0);
    errors_before = model.errors;
    model.read_word(packet_word(8, 0), 0, 1, 0, 0);
    expect_errors(model, errors_before, 1, "missing sop");
    errors_before = model.errors;
    model.read_word(packet_word(8, 0), 1, 1, 0, 0);
    expect_errors(model, errors_before, 1, "word with no read outstanding");
    errors_before = model.errors;
    void'(model.take_descriptor(desc(64, 11'h522, 11'h522)));
    expect_errors(model, errors_before, 1, "descriptor with no packet written");
  endtask

  // Check the ECC expectations and counts
  task automatic test_ecc();
    pb_model model;
    request_t entry;
    int errors_before;
    int corrected[BANKS];
    int uncorrectable[BANKS];
    packet_t made;
    model = new();
    model.max_errors = 0;
    model.packet_done(packet(1, 128, 1));
    model.packet_done(packet(2, 64, 3));
    entry = model.take_descriptor(desc(128, 11'h100, 11'h300));
    entry = model.take_descriptor(desc(64, 11'h200, 11'h200));
    model.accept(desc(128, 11'h100, 11'h300), 0);
    model.accept(desc(64, 11'h200, 11'h200), 0);
    errors_before = model.errors;
    read_back(model, 1, 128, 0);
    model.read_word('0, 1, 1, 0, 1);
    expect_errors(model, errors_before, 0, "corrected words and an uncorrectable one");
    foreach (corrected[bank]) begin
      corrected[bank] = 0;
      uncorrectable[bank] = 0;
    end
    corrected[1] = 1;
    corrected[3] = 1;
    uncorrectable[2] = 1;
    errors_before = model.errors;
    model.check_ecc_counts(corrected, uncorrectable, 2, 1);
    expect_errors(model, errors_before, 0, "ECC counts by bank");
    corrected[3] = 0;
    errors_before = model.errors;
    model.check_ecc_counts(corrected, uncorrectable, 2, 1);
    expect_errors(model, errors_before, 2, "a missing corrected count");

    // Expect rd_err only for double errors
    made = packet(3, 64, 0);
    made.inject[5] = 3;
    model.packet_done(made);
    entry = model.take_descriptor(desc(64, 11'h500, 11'h500));
    model.accept(desc(64, 11'h500, 11'h500), 0);
    errors_before = model.errors;
    model.read_word(packet_word(3, 0), 1, 1, 0, 0);
    expect_errors(model, errors_before, 1, "no rd_err on a double error");
    made = packet(4, 64, 0);
    made.inject[5] = 3;
    model.packet_done(made);
    entry = model.take_descriptor(desc(64, 11'h401, 11'h401));
    model.accept(desc(64, 11'h401, 11'h401), 0);
    errors_before = model.errors;
    model.read_word(packet_word(4, 0), 1, 1, 0, 1);
    expect_errors(model, errors_before, 1, "rd_err without an error");
  endtask

  // Check the expectations of errors that the memory models inject
  task automatic test_faults();
    pb_model model;
    request_t entry;
    packet_t made;
    int errors_before;
    model = new();
    model.max_errors = 0;

    // Single errors in a data bit and a check bit of a large cell, by word address
    made = packet(1, 256, 0);
    made.faults.data[0][25] = 1;
    made.faults.check[1][7 * 8 + 3] = 1;
    model.packet_done(made);
    entry = model.take_descriptor(desc(256, 11'h104, 11'h104));
    model.accept(desc(256, 11'h104, 11'h104), 0);
    errors_before = model.errors;
    read_back(model, 1, 256, 0);
    expect_errors(model, errors_before, 0, "corrected data bit and check bit");
    expect_value(model.corrected[1], 2, "two corrected words counted in bank 1");
    made = packet(2, 256, 0);
    made.faults.data[0][25] = 1;
    model.packet_done(made);
    entry = model.take_descriptor(desc(256, 11'h108, 11'h108));
    model.accept(desc(256, 11'h108, 11'h108), 0);
    errors_before = model.errors;
    model.read_word(packet_word(2, 0) ^ (512'b1 << 25), 1, 0, 0, 0);
    expect_errors(model, errors_before, 1, "a single data error left uncorrected");
    errors_before = model.errors;
    model.read_word(packet_word(2, 1), 0, 0, 0, 1);
    expect_errors(model, errors_before, 1, "rd_err on a clean word");
    errors_before = model.errors;
    model.read_word(packet_word(2, 2) ^ (512'b1 << 200), 0, 0, 0, 0);
    expect_errors(model, errors_before, 1, "a clean word read with a changed bit");
    model.read_word(packet_word(2, 3), 0, 1, 0, 0);

    // Double and mixed errors
    made = packet(3, 256, 0);
    made.faults.data[0][3] = 1;
    made.faults.check[0][5] = 1;
    made.faults.data[1][64 + 9] = 1;
    made.faults.check[1][0] = 1;
    made.faults.check[1][9] = 1;
    model.packet_done(made);
    entry = model.take_descriptor(desc(256, 11'h10C, 11'h10C));
    model.accept(desc(256, 11'h10C, 11'h10C), 0);
    errors_before = model.errors;
    model.read_word(packet_word(3, 0), 1, 0, 0, 0);
    expect_errors(model, errors_before, 1, "no rd_err on a pair of a data and a check bit");
    errors_before = model.errors;
    model.read_word('0, 0, 0, 0, 1);
    model.read_word(packet_word(3, 2), 0, 0, 0, 0);
    model.read_word(packet_word(3, 3), 0, 1, 0, 0);
    expect_errors(model, errors_before, 0, "words with single and double errors in different codes");
    expect_value(model.uncorrectable[1], 2, "both double-error words counted in bank 1");
    expect_value(model.corrected[1], 5, "both also counted as corrected");

    // Small cells take the key from the cell address
    made = packet(4, 128, 0);
    made.faults.data[2][64 + 40] = 1;
    made.faults.check[3][2] = 1;
    made.faults.check[3][3] = 1;
    model.packet_done(made);
    entry = model.take_descriptor(desc(128, 11'h302, 11'h403));
    model.accept(desc(128, 11'h302, 11'h403), 0);
    errors_before = model.errors;
    model.read_word(packet_word(4, 0), 1, 0, 0, 0);
    model.read_word('0, 0, 1, 0, 1);
    expect_errors(model, errors_before, 0, "small cells keyed by their addresses");
    expect_value(model.corrected[3], 1, "corrected small cell counted in bank 3");
    expect_value(model.uncorrectable[4], 1, "uncorrectable small cell counted in bank 4");

    // Three errors in a code are not judged
    made = packet(5, 64, 0);
    made.faults.data[0][0] = 1;
    made.faults.data[0][1] = 1;
    made.faults.data[0][2] = 1;
    model.packet_done(made);
    entry = model.take_descriptor(desc(64, 11'h500, 11'h500));
    model.accept(desc(64, 11'h500, 11'h500), 0);
    errors_before = model.errors;
    model.read_word('0, 1, 1, 0, 1);
    expect_errors(model, errors_before, 0, "three errors in one code left open");
    expect_value(model.total_counts_exact, 0, "three errors leave the total open");
  endtask

  // Check ECC expectations beyond the second cell
  task automatic test_far_cells();
    pb_model model;
    request_t entry;
    packet_t made;
    int errors_before;
    model = new();
    model.max_errors = 0;
    model.packet_done(packet(1, 1024, 1));
    entry = model.take_descriptor(desc(1024, 11'h100, 11'h204));
    model.accept(desc(1024, 11'h100, 11'h204), 0);
    read_back(model, 1, 1024, 0);
    expect_value(model.corrected_total, 16, "single errors in all four cells counted");
    expect_value(model.total_counts_exact, 1, "uniform injection keeps the total exact");
    expect_value(model.bank_counts_exact, 0, "cells past the second leave the bank counts open");
    model = new();
    model.max_errors = 0;
    made = packet(2, 1024, 0);
    made.inject[6] = 3;
    model.packet_done(made);
    entry = model.take_descriptor(desc(1024, 11'h100, 11'h204));
    model.accept(desc(1024, 11'h100, 11'h204), 0);
    errors_before = model.errors;
    for (int index = 0; index < 16; index++)
      model.read_word(index < 8 ? packet_word(2, index) : '0, index == 0, index == 15, 0, index >= 8);
    expect_errors(model, errors_before, 0, "double errors allowed where the bank of a cell is unknown");
    expect_value(model.total_counts_exact, 0, "mixed injection leaves the total open");
    model = new();
    model.max_errors = 0;
    model.packet_done(packet(3, 1024, 3));
    entry = model.take_descriptor(desc(1024, 11'h100, 11'h204));
    model.accept(desc(1024, 11'h100, 11'h204), 0);
    errors_before = model.errors;
    for (int index = 0; index < 16; index++)
      model.read_word(packet_word(3, index), index == 0, index == 15, 0, index != 12);
    expect_errors(model, errors_before, 1, "missing rd_err in the fourth cell");
  endtask

  // Check the idle counts
  task automatic test_idle();
    pb_model model;
    int pool[BANKS];
    int free_small[BANKS];
    int free_large[BANKS];
    int errors_before;
    model = new();
    model.max_errors = 0;
    foreach (pool[bank]) begin
      pool[bank] = 32;
      free_small[bank] = 128;
      free_large[bank] = 32;
    end
    errors_before = model.errors;
    model.check_idle_counts(pool, free_small, free_large, 1024, 256, 1);
    expect_errors(model, errors_before, 0, "idle counts after a reset");
    free_small[2] = 127;
    errors_before = model.errors;
    model.check_idle_counts(pool, free_small, free_large, 1024, 256, 1);
    expect_errors(model, errors_before, 2, "a lost small cell");
    free_small[2] = 128;
    pool[4] = 40;
    free_small[4] = 160;
    free_large[4] = 24;
    errors_before = model.errors;
    model.check_idle_counts(pool, free_small, free_large, 1056, 248, 0);
    expect_errors(model, errors_before, 0, "a borrowed split within bounds");
    errors_before = model.errors;
    model.check_idle_counts(pool, free_small, free_large, 1056, 248, 1);
    expect_errors(model, errors_before, 1, "a split away from SMALL_FRAMES when settled");
  endtask

  // Check the context bound
  task automatic test_contexts();
    pb_model model;
    request_t entry;
    int errors_before;
    model = new();
    model.max_errors = 0;
    for (int index = 0; index < 17; index++) begin
      model.packet_done(packet(index + 1, 1024, 0));
      entry = model.take_descriptor(desc(1024, 4 * index, 4 * index + 256));
    end
    for (int index = 0; index < 17; index++) begin
      model.cycle = 100 + index;
      model.accept(desc(1024, 4 * index, 4 * index + 256), 0);
    end
    model.cycle = 200;
    for (int index = 0; index < 17; index++)
      read_back(model, index + 1, 1024, 0);
    errors_before = model.errors;
    model.check_contexts();
    expect_errors(model, errors_before, 1, "seventeen reads in flight");
    expect_value(model.busy_peak, 17, "peak of reads in flight");

    model = new();
    model.max_errors = 0;
    for (int index = 0; index < 17; index++) begin
      model.packet_done(packet(index + 1, 64, 0));
      entry = model.take_descriptor(desc(64, index, index));
      model.cycle = 100 + 20 * index;
      model.accept(desc(64, index, index), 0);
      model.cycle = 100 + 20 * index + READ_LATENCY;
      read_back(model, index + 1, 64, 0);
    end
    errors_before = model.errors;
    model.check_contexts();
    expect_errors(model, errors_before, 0, "reads that end in time");
    expect_value(model.busy_peak, 1, "one read in flight at a time");
  endtask

  initial begin
    test_sizes();
    test_registers();
    test_store();
    test_ecc();
    test_faults();
    test_far_cells();
    test_idle();
    test_contexts();
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
