`timescale 1ns / 1ps

// Unit bench of the link queue: whole vectors, stall, overflow, drops and both flushes.
module queue_tb;

  logic clk_h = 1'b0;
  logic clk_q = 1'b0;
  logic clk_link = 1'b0;
  logic rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic first_cycle = 1'b0;
  logic matrix_ready = 1'b0;

  logic        word_valid = 1'b0;
  logic [2:0]  word_index = 3'd0;
  logic [31:0] word_data = 32'd0;
  logic        header_valid = 1'b0;
  logic [15:0] header_count = 16'd0;
  logic        header_settling = 1'b0;
  logic        header_bank = 1'b0;
  logic        header_bank_error = 1'b0;
  logic        vector_abort = 1'b0;
  logic        drop_strobe;
  logic        link_ready = 1'b0;
  logic        link_valid;
  logic [31:0] link_data;

  always #6 clk_h = ~clk_h;
  always #12 clk_q = ~clk_q;
  initial begin
    #3.7;
    forever #8 clk_link = ~clk_link;
  end

  // clk_q is high through the first clk_h cycle after its edge.
  always @(posedge clk_h) begin
    #0.1;
    first_cycle = clk_q;
  end

  drx_link_queue dut (
    .clk_h             (clk_h),
    .rst_n             (rst_n),
    .first_cycle       (first_cycle),
    .matrix_ready      (matrix_ready),
    .word_valid        (word_valid),
    .word_index        (word_index),
    .word_data         (word_data),
    .header_valid      (header_valid),
    .header_count      (header_count),
    .header_settling   (header_settling),
    .header_bank       (header_bank),
    .header_bank_error (header_bank_error),
    .vector_abort      (vector_abort),
    .drop_strobe       (drop_strobe),
    .clk_link          (clk_link),
    .link_rst_n        (link_rst_n),
    .link_ready        (link_ready),
    .link_valid        (link_valid),
    .link_data         (link_data)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL at %0t: %s", $time, message);
    errors++;
  endtask

  function automatic logic [31:0] data_word(input logic [15:0] count, input int index);
    return {count, 16'(index * 4099 + 17)};
  endfunction

  // SOURCE
  int          produced = 0;
  logic [3:0]  epoch = 4'd0;
  logic [11:0] sequence_number = 12'd0;

  event        first_word;

  // A vector that a core reset cuts was never produced, as in the chip,
  // where the adder is reset with the queue. The chip's adder sends the data
  // words eight clk_h cycles apart and the header right after the last one.
  task automatic send_vector(input bit bank_error, input bit abort, input int spacing = 1);
    logic [15:0] count;
    wait (rst_n);
    count = {epoch, sequence_number};
    for (int i = 0; i < 9; i++) begin
      if (i > 0 && i < 8) begin
        repeat (spacing - 1) begin
          @(posedge clk_h);
          #1;
          word_valid = 1'b0;
        end
      end
      @(posedge clk_h);
      #1;
      if (!rst_n) begin
        word_valid   = 1'b0;
        header_valid = 1'b0;
        return;
      end
      if (abort && i == 5) begin
        word_valid   = 1'b0;
        vector_abort = 1'b1;
        @(posedge clk_h);
        #1;
        vector_abort = 1'b0;
        produced++;
        sequence_number++;
        return;
      end
      if (i < 8) begin
        word_valid = 1'b1;
        word_index = 3'(i);
        word_data  = data_word(count, i);
        if (i == 0) -> first_word;
      end else begin
        word_valid        = 1'b0;
        header_valid      = 1'b1;
        header_count      = count;
        header_bank       = count[0];
        header_settling   = count[1];
        header_bank_error = bank_error;
      end
    end
    @(posedge clk_h);
    #1;
    header_valid      = 1'b0;
    header_bank_error = 1'b0;
    if (rst_n) begin
      produced++;
      sequence_number++;
    end
  endtask

  task automatic send_vectors(input int count, input int gap, input int spacing = 1);
    for (int v = 0; v < count; v++) begin
      send_vector(1'b0, 1'b0, spacing);
      repeat (gap) @(posedge clk_h);
    end
  endtask

  // RECEIVER
  int          delivered = 0;
  int          drops = 0;
  int          ready_percent = 100;
  logic [31:0] words [9];
  int          word_count = 0;
  logic [15:0] last_count = 16'hFFFF;
  bit          have_last = 0;
  bit          expect_gap = 0;
  logic        held_valid = 1'b0;
  logic [31:0] held_data;

  always @(posedge clk_q) begin
    if (drop_strobe === 1'b1) drops++;
  end

  always @(posedge clk_link) begin
    if (link_rst_n && held_valid && (link_valid !== 1'b1 || link_data !== held_data)) begin
      fail("link word changed or fell without a transfer");
    end
    held_valid = link_valid && !link_ready;
    held_data  = link_data;

    if (!link_rst_n) begin
      if (link_valid !== 1'b0) fail("link_valid high in link reset");
      word_count = 0;
    end else if (link_valid && link_ready) begin
      words[word_count] = link_data;
      word_count++;
      if (word_count == 9) begin
        check_vector();
        word_count = 0;
      end
    end
    #1;
    link_ready = $urandom_range(0, 99) < ready_percent;
  end

  task automatic check_vector();
    logic [15:0] count;
    logic        drop;
    int          gap;
    count = words[0][31:16];
    drop  = words[0][2];
    if (words[0][15:3] != 13'd0) fail("header bits 15:3 not zero");
    if (words[0][0] != count[0] || words[0][1] != count[1]) fail("header bank or settling wrong");
    for (int i = 0; i < 8; i++) begin
      if (words[i + 1] !== data_word(count, i)) fail($sformatf("vector %h word %0d wrong", count, i));
    end
    if (have_last && count[15:12] == last_count[15:12]) begin
      gap = int'(count[11:0]) - int'(last_count[11:0]) - 1;
    end else begin
      gap = int'(count[11:0]);
    end
    if (gap < 0) fail($sformatf("vector %h out of order", count));
    if ((gap > 0 || expect_gap) != drop) begin
      fail($sformatf("vector %h drop flag %0d after a gap of %0d", count, drop, gap));
    end
    expect_gap = 0;
    have_last  = 1;
    last_count = count;
    delivered++;
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk_link);
      quiet = (link_valid || word_count != 0) ? 0 : quiet + 1;
    end
  endtask

  task automatic check_accounts(input string phase);
    drain();
    repeat (4) @(posedge clk_q);
    if (produced != delivered + drops) begin
      fail($sformatf("%s: %0d vectors produced, %0d delivered, %0d dropped", phase, produced, delivered, drops));
    end
    $display("%s: produced %0d, delivered %0d, dropped %0d", phase, produced, delivered, drops);
    produced  = 0;
    delivered = 0;
    drops     = 0;
  endtask

  // RESETS
  task automatic core_reset(input int cycles);
    @(negedge clk_q);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk_h);
    @(negedge clk_q);
    epoch++;
    sequence_number = 12'd0;
    rst_n = 1'b1;
  endtask

  task automatic link_reset(input int cycles);
    @(posedge clk_link);
    #2;
    link_rst_n = 1'b0;
    repeat (cycles) @(posedge clk_link);
    #2;
    link_rst_n = 1'b1;
    expect_gap = have_last;
  endtask

  // LINK RESET INSIDE A VECTOR
  // A vector that started before the pointers clear must not be queued (DRX
  // interface, Resets), so each vector on the link after the reset is whole,
  // or is dropped and counted. The reset starts a number of clk_h cycles after
  // the second vector's first word, so the sweep runs over that vector's writes.
  task automatic link_reset_in_vector();
    int errors_before;
    ready_percent = 100;
    for (int offset = 0; offset <= 48; offset += 4) begin
      drain();
      produced  = 0;
      delivered = 0;
      drops     = 0;
      errors_before = errors;
      fork
        send_vectors(5, 70, 8);
        begin
          repeat (2) @(first_word);
          repeat (offset) @(posedge clk_h);
          link_reset(16);
        end
      join
      check_accounts($sformatf("link reset %0d cycles into a vector", offset));
      if (last_count != {epoch, sequence_number - 12'd1}) begin
        fail("queueing did not resume after the flush");
      end
      if (errors != errors_before) begin
        $display("BENCH FAIL link reset %0d clk_h cycles after a vector's first word", offset);
      end
    end
  endtask

  task automatic report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    int    seed;
    string case_name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case=%s", case_name)) case_name = "all";
    void'($urandom(seed));

    repeat (10) @(posedge clk_q);
    @(negedge clk_q);
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    repeat (20) @(posedge clk_q);
    matrix_ready = 1'b1;

    if (case_name == "link_reset_in_vector") begin
      link_reset_in_vector();
      report();
    end

    // Steady traffic with a random stall.
    ready_percent = 60;
    send_vectors(120, 119);
    check_accounts("steady");

    // Overflow: the link stops long enough to fill the queue.
    ready_percent = 0;
    send_vectors(70, 10);
    if (drops == 0) fail("no drop with the link stalled");
    ready_percent = 80;
    send_vectors(20, 60);
    check_accounts("overflow");

    // Bank errors and a vector cut short.
    ready_percent = 90;
    send_vectors(3, 50);
    send_vector(1'b1, 1'b0);
    send_vectors(3, 50);
    send_vector(1'b0, 1'b1);
    send_vectors(3, 50);
    check_accounts("errors");

    // Link reset in mid-traffic at the minimum length, several times.
    for (int trial = 0; trial < 6; trial++) begin
      fork
        send_vectors(12, 20 + trial * 7);
        begin
          repeat (150 + trial * 37) @(posedge clk_link);
          link_reset(16);
        end
      join
      drain();
    end
    delivered = 0;
    drops = 0;
    produced = 0;
    send_vectors(20, 40);
    check_accounts("after link resets");

    // Core reset in mid-traffic, with the link stalled for part of it.
    for (int trial = 0; trial < 6; trial++) begin
      ready_percent = (trial % 2 == 0) ? 70 : 5;
      fork
        send_vectors(10, 15 + trial * 5);
        begin
          repeat (120 + trial * 29) @(posedge clk_h);
          core_reset(16);
        end
      join
      ready_percent = 70;
      drain();
    end
    delivered = 0;
    drops = 0;
    produced = 0;
    send_vectors(20, 40);
    check_accounts("after core resets");

    // Both resets together.
    fork
      send_vectors(10, 20);
      begin
        repeat (200) @(posedge clk_h);
        fork
          core_reset(16);
          link_reset(16);
        join
      end
    join
    drain();
    delivered = 0;
    drops = 0;
    produced = 0;
    send_vectors(20, 40);
    check_accounts("after both resets");

    report();
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
