`timescale 1ns/1ps
// Self-checking top-level testbench of the DRX block against the reference model's cases.
module drx_tb;

  // REGISTER MAP
  localparam logic [31:0] ID              = 32'h000;
  localparam logic [31:0] CONTROL         = 32'h004;
  localparam logic [31:0] STATUS          = 32'h008;
  localparam logic [31:0] NCO_STEP        = 32'h00C;
  localparam logic [31:0] COV_CONFIG      = 32'h010;
  localparam logic [31:0] TRACK_CONFIG    = 32'h014;
  localparam logic [31:0] NORM_FLOOR      = 32'h018;
  localparam logic [31:0] SNAPSHOT_COUNT  = 32'h01C;
  localparam logic [31:0] STEP_COUNT      = 32'h020;
  localparam logic [31:0] SWAP_COUNT      = 32'h024;
  localparam logic [31:0] WEAK_COLUMNS    = 32'h028;
  localparam logic [31:0] DROPPED_VECTORS = 32'h02C;
  localparam logic [31:0] BANK_ERRORS     = 32'h030;
  localparam logic [31:0] MAX_UPDATE      = 32'h034;
  localparam logic [31:0] MAX_STEP        = 32'h038;
  localparam logic [31:0] R_RE_BASE       = 32'h400;
  localparam logic [31:0] R_IM_BASE       = 32'h800;
  localparam logic [31:0] V_BASE          = 32'hC00;
  localparam logic [31:0] ID_VALUE        = 32'h4452_5801;
  localparam logic [31:0] DEFAULT_WORD    = 32'h7FFF_0000;

  // CASE MEMORIES
  localparam int ADC_WORDS  = 32768 * 16;
  localparam int OUT_WORDS  = 8192 * 10;
  localparam int R_WORDS    = 128 * 136 * 4;
  localparam int V_WORDS    = 32 * 128 * 4;
  localparam int SETTLE_EDGES = 3855;   // capture edge of the last frame that output sample 14 needs

  localparam int MODE_CASE = 0;
  localparam int MODE_ZERO = 1;
  localparam int MODE_DC   = 2;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        clk_ahb = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_link_n = 1'b1;
  logic        rst_ahb_n = 1'b1;
  logic [13:0] adc_word [4];
  logic [3:0]  adc_strobe = '0;
  logic        sync_in = 1'b0;
  logic [31:0] link_data;
  logic        link_valid;
  logic        link_ready = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  drx_top dut (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .clk_ahb       (clk_ahb),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .rst_ahb_n     (rst_ahb_n),
    .adc0_data     (adc_word[0]),
    .adc0_frame    (adc_strobe[0]),
    .adc1_data     (adc_word[1]),
    .adc1_frame    (adc_strobe[1]),
    .adc2_data     (adc_word[2]),
    .adc2_frame    (adc_strobe[2]),
    .adc3_data     (adc_word[3]),
    .adc3_frame    (adc_strobe[3]),
    .sync_in       (sync_in),
    .link_data     (link_data),
    .link_valid    (link_valid),
    .link_ready    (link_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string       test_name = "workload";
  string       case_name;
  int unsigned seed = 1;
  real         period_ns = 6.0;
  int          errors = 0;
  int          data_errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors - data_errors <= 40)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
  endtask

  // Data mismatches are counted apart, so that a wrong datapath does not hide other failures.
  task automatic fail_data(input string text);
    errors++;
    data_errors++;
    if (data_errors <= 16)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
  endtask

  function automatic int unsigned random_below(input int unsigned limit);
    return $urandom % limit;
  endfunction

  // CLOCKS
  // The link and bus clocks start at random phases, so every seed meets the core clock differently.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    #(period_ns / 2.0);
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // A test may stop the link clock and hand out single edges. A stopped clock waits in whole periods,
  // so its edges stay on the same grid.
  int link_edges_left = -1;   // -1 while free-running

  initial begin
    #0.001;
    #(real'(random_below(1600)) / 100.0);
    forever begin
      while (link_edges_left == 0)
        #16.0;
      if (link_edges_left > 0)
        link_edges_left--;
      clk_link = 1'b1;
      #8.0;
      clk_link = 1'b0;
      #8.0;
    end
  end

  // The tester stops the bus clock in test mode, where the bus runs on clk_core.
  initial begin
    #0.002;
    #(real'(random_below(2000)) / 100.0);
    forever begin
      clk_ahb = !test_mode;
      #10.0;
      clk_ahb = 1'b0;
      #10.0;
    end
  end

  // CASE FILES
  logic [15:0] adc_mem [ADC_WORDS];
  logic [31:0] out_mem [OUT_WORDS];
  logic [31:0] r_mem [R_WORDS];
  logic [31:0] v_mem [V_WORDS];
  logic [31:0] param_mem [16];
  int          frames = 0;
  int          last_case_k = -1;
  int          out_line [int];
  int          r_line [int];
  int          v_line [int];
  int          last_snapshot = 0;
  int          last_step = 0;
  logic [31:0] case_nco_step;
  logic [31:0] case_cov_config;
  logic [31:0] case_track_config;
  logic [31:0] case_norm_floor;

  task automatic load_case(input string name);
    string prefix = {"tests/cases/", name};

    for (int i = 0; i < ADC_WORDS; i++)
      adc_mem[i] = 16'hFFFF;
    for (int i = 0; i < OUT_WORDS; i++)
      out_mem[i] = '1;
    for (int i = 0; i < R_WORDS; i++)
      r_mem[i] = '1;
    for (int i = 0; i < V_WORDS; i++)
      v_mem[i] = '1;
    for (int i = 0; i < 4; i++)
      param_mem[i] = '1;

    $readmemh({prefix, "_adc.hex"}, adc_mem);
    $readmemh({prefix, "_out.hex"}, out_mem);
    $readmemh({prefix, "_r.hex"}, r_mem);
    $readmemh({prefix, "_v.hex"}, v_mem);
    $readmemh({prefix, "_params.hex"}, param_mem);

    while (frames < ADC_WORDS / 16 && adc_mem[frames * 16] != 16'hFFFF)
      frames++;
    for (int line = 0; line < OUT_WORDS / 10 && out_mem[line * 10] != '1; line++) begin
      out_line[int'(out_mem[line * 10]) * 65536 + int'(out_mem[line * 10 + 1])] = line;
      if (out_mem[line * 10] == 0 && int'(out_mem[line * 10 + 1]) > last_case_k)
        last_case_k = int'(out_mem[line * 10 + 1]);
    end
    for (int line = 0; line < R_WORDS / 4 && r_mem[line * 4] != '1; line++) begin
      r_line[int'(r_mem[line * 4]) * 256 + int'(r_mem[line * 4 + 1])] = line;
      if (int'(r_mem[line * 4]) > last_snapshot)
        last_snapshot = int'(r_mem[line * 4]);
    end
    for (int line = 0; line < V_WORDS / 4 && v_mem[line * 4] != '1; line++) begin
      v_line[int'(v_mem[line * 4]) * 256 + int'(v_mem[line * 4 + 1]) * 16 + int'(v_mem[line * 4 + 2])] = line;
      if (int'(v_mem[line * 4]) > last_step)
        last_step = int'(v_mem[line * 4]);
    end

    case_nco_step = param_mem[0];
    case_cov_config = param_mem[1];
    case_track_config = param_mem[2];
    case_norm_floor = param_mem[3];
    if (frames == 0 || last_case_k < 0 || param_mem[3] == '1)
      fail($sformatf("case %s is missing or incomplete", name));
    $display("case %s: %0d frames, samples 0 to %0d, %0d snapshots, %0d steps, NCO_STEP 0x%08x",
             name, frames, last_case_k, last_snapshot, last_step, case_nco_step);
  endtask

  // CORE EDGES AND ADC
  // The ADC drives a new sample 1 ns after each clk_core edge. Frame numbering follows the
  // latest SYNC or reset from its frame 0 on, and the previous stream runs on until then.
  longint      core_edge = 0;
  realtime     core_edge_time = 0;
  longint      origin_previous = 0;
  longint      origin_next = 0;
  realtime     sequence_start_time = 0;
  bit          adc_live = 1'b0;
  bit          adc_live_previous = 1'b0;
  bit          adc_dc = 1'b0;           // constant samples from dc_sample in place of the case
  logic [13:0] dc_sample [16];

  // CONSTANT INPUT MODEL
  // With NCO_STEP at 0 every frame is mixed at phase 0. A constant sample then gives the same coil word
  // in every valid output sample, since the CIC passes a constant unchanged and the FIR scales it by the
  // sum of its taps. The default matrix passes coil v to virtual coil v.
  logic [31:0] dc_coil [16];
  logic [31:0] dc_vector [8];

  function automatic longint clamp(input longint value, input longint low, input longint high);
    return value > high ? high : value < low ? low : value;
  endfunction

  task automatic dc_model();
    int     angles [16] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    int     taps [12] = '{-29, 23, 204, 50, -554, -309, 1185, 987, -2318, -2879, 5019, 15033};   // CIC order 2
    longint x = 19898;
    longint y = 0;
    longint z = 0;
    longint next_x;
    longint cosine;
    longint sine;
    longint tap_sum = 0;
    longint sample;
    longint coil_i;
    longint coil_q;

    for (int i = 0; i < 16; i++) begin
      next_x = (z >= 0) ? x - (y >>> i) : x + (y >>> i);
      y = (z >= 0) ? y + (x >>> i) : y - (x >>> i);
      z = (z >= 0) ? z - angles[i] : z + angles[i];
      x = next_x;
    end
    cosine = clamp(x, -32767, 32767);
    sine = clamp(y, -32767, 32767);
    foreach (taps[t])
      tap_sum += 2 * taps[t];

    for (int c = 0; c < 16; c++) begin
      sample = longint'($signed(dc_sample[c]));
      coil_i = clamp((tap_sum * ((sample * cosine) >>> 13)) >>> 15, -32768, 32767);
      coil_q = clamp((tap_sum * ((-(sample * sine)) >>> 13)) >>> 15, -32768, 32767);
      dc_coil[c] = {coil_i[15:0], coil_q[15:0]};
    end
    for (int v = 0; v < 8; v++) begin
      coil_i = clamp(((32767 * longint'($signed(dc_coil[v][31:16]))) >>> 12) >>> 3, -32768, 32767);
      coil_q = clamp(((32767 * longint'($signed(dc_coil[v][15:0]))) >>> 12) >>> 3, -32768, 32767);
      dc_vector[v] = {coil_i[15:0], coil_q[15:0]};
    end
  endtask

  // Covariance entry after n snapshots of the constant coil words, from zero
  function automatic logic [31:0] dc_r(input int n, input int entry, input bit imaginary,
                                      input logic [31:0] config_word);
    int     i = 0;
    int     j;
    longint r = 0;
    longint product;
    longint xr_i;
    longint xi_i;
    longint xr_j;
    longint xi_j;

    while (entry >= 16 * (i + 1) - (i + 1) * i / 2)
      i++;
    j = entry - (16 * i - i * (i - 1) / 2) + i;
    xr_i = longint'($signed(dc_coil[i][31:16]));
    xi_i = longint'($signed(dc_coil[i][15:0]));
    xr_j = longint'($signed(dc_coil[j][31:16]));
    xi_j = longint'($signed(dc_coil[j][15:0]));
    product = imaginary ? xi_i * xr_j - xr_i * xi_j : xr_i * xr_j + xi_i * xi_j;
    repeat (n)
      r = clamp(r - (r >>> config_word[11:8]) + (product >>> config_word[4:0]), -(longint'(1) <<< 31),
                (longint'(1) <<< 31) - 1);
    return r[31:0];
  endfunction

  // Stream shifts in clk_core cycles, negative for early, taken at each SYNC or reset. A new
  // stream starts two edges before its frame 0, so that an early stream begins with frame 0.
  int          shift_request [4] = '{0, 0, 0, 0};
  int          shift_previous [4] = '{0, 0, 0, 0};
  int          shift_next [4] = '{0, 0, 0, 0};

  task automatic drive_adc(input longint edge_number);
    bit     newer = (edge_number + 2 >= origin_next);
    bit     live = newer ? adc_live : adc_live_previous;
    longint origin;
    longint index;
    int     coil;
    longint frame;

    for (int k = 0; k < 4; k++) begin
      origin = newer ? origin_next + shift_next[k] : origin_previous + shift_previous[k];
      index = edge_number - origin;
      coil = int'(((index % 4) + 4) % 4);
      frame = (index >= 0) ? index / 4 : -1;
      if (live && frame >= 0 && adc_dc)
        adc_word[k] = dc_sample[4 * k + coil];
      else if (live && frame >= 0 && frame < frames)
        adc_word[k] = adc_mem[frame * 16 + 4 * k + coil][13:0];
      else
        adc_word[k] = '0;
      adc_strobe[k] = (coil == 0);
    end
  endtask

  initial begin
    for (int k = 0; k < 4; k++)
      adc_word[k] = '0;
    forever begin
      @(posedge clk_core);
      core_edge++;
      core_edge_time = $realtime;
      #1.0;
      drive_adc(core_edge + 1);
    end
  end

  // LINK RECEIVER
  // Handshakes are decided from the values at the falling edge, which the design holds until the
  // next rising edge, and link_ready changes 2 ns after a rising edge.
  int          ready_mode = 0;    // 0 always ready, 1 random stall, 2 held low
  logic [31:0] vector_words [9];
  int          word_index = 0;
  bit          last_held = 1'b0;
  logic [31:0] last_held_data;

  bit          link_ignored = 1'b0;       // scan shift and its return, up to the link reset
  bit          sequence_pending = 1'b0;
  bit          epoch_pending = 1'b0;
  bit          gap_allowed = 1'b0;
  int          pending_mode = MODE_CASE;
  int          current_mode = MODE_CASE;
  realtime     pending_start_time = 0;
  int          old_vectors_allowed = -1;   // -1: no limit
  bit          have_last = 1'b0;
  int          last_k = 0;
  bit          have_bank = 1'b0;
  bit          last_bank = 1'b0;
  bit          last_settling = 1'b1;
  int          matrix_g = 0;
  int          vectors_received = 0;
  int          vectors_checked = 0;
  int          vectors_missing = 0;
  int          vectors_unexpected = 0;
  int          sequence_vectors = 0;
  int          sequence_last_k = -1;
  realtime     first_vector_time = 0;
  realtime     last_vector_time = 0;
  int          timed_vectors = 0;
  bit          timing_on = 1'b0;

  task automatic note_restart(input bit core_reset, input realtime start_time);
    sequence_pending = 1'b1;
    pending_mode = !adc_live ? MODE_ZERO : adc_dc ? MODE_DC : MODE_CASE;
    pending_start_time = start_time;
    if (core_reset)
      epoch_pending = 1'b1;
  endtask

  task automatic check_vector();
    int  k = int'(vector_words[0][31:16]);
    bit  drop = vector_words[0][2];
    bit  settling = vector_words[0][1];
    bit  bank = vector_words[0][0];
    bit  continues = have_last && (k == ((last_k + 1) % 65536));
    int  key;

    vectors_received++;
    if (vector_words[0][15:3] != 0)
      fail($sformatf("header 0x%08x has bits [15:3] set", vector_words[0]));

    // old stream or new count sequence
    if (sequence_pending && !(continues && !drop)) begin
      sequence_pending = 1'b0;
      current_mode = pending_mode;
      if ($realtime < pending_start_time + SETTLE_EDGES * period_ns)
        fail($sformatf("vector %0d arrived %0.1f ns after SYNC or reset, before the filters settled", k,
                       $realtime - pending_start_time));
      if (k != 0 && !drop && !gap_allowed)
        fail($sformatf("first vector after SYNC or reset has count %0d and no drop flag", k));
      vectors_missing += k;
      sequence_vectors = 0;
      if (epoch_pending) begin
        epoch_pending = 1'b0;
        have_bank = 1'b0;
        matrix_g = 0;
        last_settling = 1'b1;
      end
      gap_allowed = 1'b0;
      old_vectors_allowed = -1;
    end else begin
      if (sequence_pending && old_vectors_allowed >= 0) begin
        if (old_vectors_allowed == 0)
          fail($sformatf("vector %0d of the old stream left the link after the core reset", k));
        else
          old_vectors_allowed--;
      end
      if (have_last && !continues) begin
        int gap = (k - last_k - 1 + 65536) % 65536;
        if (gap > 1000)
          fail($sformatf("vector count went from %0d to %0d", last_k, k));
        else begin
          vectors_missing += gap;
          if (!drop && !gap_allowed)
            fail($sformatf("vectors %0d to %0d missing without a drop flag", last_k + 1, k - 1));
        end
        gap_allowed = 1'b0;
      end else if (have_last && drop && !gap_allowed)
        fail($sformatf("vector %0d has the drop flag but follows %0d", k, last_k));
    end
    have_last = 1'b1;
    last_k = k;
    sequence_vectors++;
    sequence_last_k = k;

    // matrix in force
    if (have_bank && bank != last_bank) begin
      matrix_g++;
      if (last_settling && settling)
        fail($sformatf("bank changed at vector %0d while settling", k));
    end
    if (!settling && matrix_g == 0)
      fail($sformatf("vector %0d clears settling without a bank change", k));
    if (settling && matrix_g > 0)
      fail($sformatf("vector %0d shows settling after a tracked swap", k));
    have_bank = 1'b1;
    last_bank = bank;
    last_settling = settling;

    // data
    if (current_mode == MODE_ZERO) begin
      for (int w = 1; w < 9; w++)
        if (vector_words[w] != 0)
          fail_data($sformatf("vector %0d word %0d is 0x%08x with silent ADC inputs", k, w, vector_words[w]));
      vectors_checked++;
    end else if (current_mode == MODE_DC) begin
      for (int w = 1; w < 9; w++)
        if (vector_words[w] !== dc_vector[w - 1])
          fail_data($sformatf("vector %0d word %0d is 0x%08x with constant ADC inputs, expected 0x%08x", k, w,
                              vector_words[w], dc_vector[w - 1]));
      vectors_checked++;
    end else begin
      key = matrix_g * 65536 + k;
      if (out_line.exists(key)) begin
        int line = out_line[key];
        for (int w = 1; w < 9; w++)
          if (vector_words[w] !== out_mem[line * 10 + 1 + w])
            fail_data($sformatf("vector %0d (matrix %0d) word %0d is 0x%08x, model 0x%08x", k, matrix_g, w,
                           vector_words[w], out_mem[line * 10 + 1 + w]));
        vectors_checked++;
      end else if (k <= last_case_k)
        fail($sformatf("vector %0d under matrix %0d has no model result", k, matrix_g));
      else
        vectors_unexpected++;
    end

    if (timing_on) begin
      if (timed_vectors == 0)
        first_vector_time = $realtime;
      last_vector_time = $realtime;
      timed_vectors++;
    end
  endtask

  initial begin
    bit          valid;
    bit          ready;
    logic [31:0] data;

    forever begin
      @(negedge clk_link);
      valid = link_valid;
      ready = link_ready;
      data = link_data;
      if (!rst_link_n || link_ignored) begin
        if (valid && $realtime > 300.0 && !link_ignored)
          fail("link_valid is 1 during the link reset");
        word_index = 0;
        last_held = 1'b0;
      end else begin
        if (last_held && (!valid || data != last_held_data))
          fail("link word changed or fell while not accepted");
        last_held = valid && !ready;
        last_held_data = data;
      end
      @(posedge clk_link);
      if (rst_link_n && !link_ignored && valid && ready) begin
        vector_words[word_index] = data;
        word_index++;
        if (word_index == 9) begin
          word_index = 0;
          check_vector();
        end
      end
      #2.0;
      case (ready_mode)
        0: link_ready = 1'b1;
        1: link_ready = random_below(100) < 55;
        default: link_ready = 1'b0;
      endcase
    end
  end

  // Random stall with long bursts, each shorter than the queue's depth in time.
  task automatic stall_bursts(input realtime until_time);
    while ($realtime < until_time) begin
      ready_mode = 1;
      #(real'(random_below(20000)) + 1000.0);
      if ($realtime >= until_time)
        break;
      ready_mode = 2;
      #(real'(random_below(30000)) + 1000.0);
    end
    ready_mode = 0;
  endtask

  // AHB MASTER
  // The interconnect returns the data-phase slave's ready: the block's hreadyout while it owns the
  // data phase, else that of another slave, which is always ready. Its reset follows rst_ahb_n
  // except in the early-release case, where only the block is reset.
  bit          bus_keeps_running = 1'b0;
  logic        bus_rst_n;
  bit          dut_data_phase = 1'b0;
  bit          ahb_taken = 1'b0;
  bit          ahb_cut = 1'b0;
  bit          ahb_now = 1'b0;      // drive the next address phase at once, not after the next edge

  logic        bus_clock;

  assign bus_rst_n = rst_ahb_n || bus_keeps_running;
  assign bus_clock = test_mode ? clk_core : clk_ahb;

  always @(posedge bus_clock or negedge bus_rst_n)
    if (!bus_rst_n)
      dut_data_phase <= 1'b0;
    else if (ahb_hready)
      dut_data_phase <= ahb_hsel && ahb_htrans[1];

  assign ahb_hready = dut_data_phase ? ahb_hreadyout : 1'b1;

  typedef struct {
    bit          write;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    int          waits;
  } transfer_t;

  transfer_t xfer [16];

  task automatic ahb_run(input int count);
    int          address_index = 0;
    int          data_index = -1;
    bit          ready;
    bit          response;
    bit          error_cycle = 1'b0;
    logic [31:0] rdata;
    int          waits = 0;

    while (ahb_taken)
      @(posedge bus_clock);
    ahb_taken = 1'b1;
    for (int i = 0; i < count; i++) begin
      xfer[i].done = 1'b0;
      xfer[i].error = 1'b0;
      xfer[i].waits = 0;
    end

    if (!ahb_now)
      @(posedge bus_clock);
    ahb_now = 1'b0;
    #2.0;
    while (address_index < count || data_index >= 0) begin
      if (address_index < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = xfer[address_index].trans;
        ahb_haddr = xfer[address_index].addr;
        ahb_hwrite = xfer[address_index].write;
        ahb_hsize = xfer[address_index].size;
        ahb_hburst = (count > 1) ? 3'd1 : 3'd0;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      @(negedge bus_clock);
      ready = ahb_hready;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge bus_clock);
      if (ahb_cut)
        break;
      if (data_index >= 0) begin
        if (error_cycle && !(ready && response))
          fail($sformatf("ERROR response to 0x%03x lasts one cycle only", xfer[data_index].addr));
        if (ready && response && !error_cycle)
          fail($sformatf("ERROR response to 0x%03x without its first cycle", xfer[data_index].addr));
        error_cycle = !ready && response;
        if (ready) begin
          xfer[data_index].rdata = rdata;
          xfer[data_index].error = response;
          xfer[data_index].done = 1'b1;
          xfer[data_index].waits = waits;
          waits = 0;
        end else begin
          waits++;
          if (waits > 2000) begin
            fail($sformatf("no response to 0x%03x in 2000 cycles", xfer[data_index].addr));
            break;
          end
        end
      end
      if (ready) begin
        if (address_index < count) begin
          data_index = address_index;
          address_index++;
        end else
          data_index = -1;
      end
      #2.0;
      if (data_index >= 0)
        ahb_hwdata = xfer[data_index].wdata;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_taken = 1'b0;
  endtask

  task automatic set_transfer(input int index, input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                              input bit sequential);
    xfer[index].write = write;
    xfer[index].addr = addr;
    xfer[index].wdata = wdata;
    xfer[index].size = 3'd2;
    xfer[index].trans = sequential ? 2'b11 : 2'b10;
  endtask

  task automatic ahb_single(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    xfer[0].write = write;
    xfer[0].addr = addr;
    xfer[0].wdata = wdata;
    xfer[0].size = size;
    xfer[0].trans = 2'b10;
    ahb_run(1);
    rdata = xfer[0].rdata;
    error = xfer[0].error || !xfer[0].done;
  endtask

  task automatic bus_read(input logic [31:0] addr, output logic [31:0] data, output bit error);
    ahb_single(1'b0, addr, 32'd0, 3'd2, data, error);
  endtask

  task automatic bus_write(input logic [31:0] addr, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    ahb_single(1'b1, addr, data, 3'd2, unused, error);
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [31:0] data);
    bit error;
    bus_read(addr, data, error);
    if (error)
      fail($sformatf("read of 0x%03x answered ERROR", addr));
  endtask

  task automatic reg_write(input logic [31:0] addr, input logic [31:0] data);
    bit error;
    bus_write(addr, data, error);
    if (error)
      fail($sformatf("write of 0x%03x answered ERROR", addr));
  endtask

  task automatic reg_expect(input logic [31:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s reads 0x%08x, expected 0x%08x", name, data, value));
  endtask

  task automatic expect_error(input bit write, input logic [31:0] addr, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit          error;
    ahb_single(write, addr, 32'hA5A5_5A5A, size, data, error);
    if (!error)
      fail($sformatf("%s at 0x%08x answered OKAY", what, addr));
  endtask

  // RESETS AND SYNC
  task automatic core_reset_pulse(input int edges);
    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b0;
    repeat (edges)
      @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    start_sequence(core_edge + 3, 1'b1);
  endtask

  // S is the edge that retimes the SYNC or, after a reset, two edges after the edge that captures
  // the release. Frame 0 is captured at S + 16.
  task automatic start_sequence(input longint s_edge, input bit core_reset);
    if (core_edge + 3 >= origin_next) begin
      origin_previous = origin_next;
      adc_live_previous = adc_live;
      shift_previous = shift_next;
    end
    shift_next = shift_request;
    origin_next = s_edge + 16;
    note_restart(core_reset, core_edge_time + real'(s_edge - core_edge) * period_ns);
  endtask

  task automatic pulse_sync(input int high_edges);
    @(posedge clk_core);
    #1.0;
    sync_in = 1'b1;
    start_sequence(core_edge + 1, 1'b0);
    repeat (high_edges)
      @(posedge clk_core);
    #1.0;
    sync_in = 1'b0;
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    bit          error = 1'b1;
    int          tries = 0;
    while (error && tries < 200) begin
      bus_read(ID, data, error);
      tries++;
    end
    if (error || data != ID_VALUE)
      fail($sformatf("core does not answer after reset (ID 0x%08x)", data));
  endtask

  task automatic program_case(input logic [31:0] control);
    reg_write(NCO_STEP, case_nco_step);
    reg_write(COV_CONFIG, case_cov_config);
    reg_write(TRACK_CONFIG, case_track_config);
    reg_write(NORM_FLOOR, case_norm_floor);
    reg_write(CONTROL, control);
    reg_expect(NCO_STEP, case_nco_step, "NCO_STEP");
    reg_expect(COV_CONFIG, case_cov_config, "COV_CONFIG");
    reg_expect(TRACK_CONFIG, case_track_config, "TRACK_CONFIG");
    reg_expect(NORM_FLOOR, case_norm_floor, "NORM_FLOOR");
    reg_expect(CONTROL, control, "CONTROL");
  endtask

  task automatic check_reset_values();
    logic [31:0] data;
    reg_expect(ID, ID_VALUE, "ID");
    reg_expect(CONTROL, 32'h3, "CONTROL after reset");
    reg_expect(NCO_STEP, 32'h0, "NCO_STEP after reset");
    reg_expect(COV_CONFIG, 32'h608, "COV_CONFIG after reset");
    reg_expect(TRACK_CONFIG, 32'h10, "TRACK_CONFIG after reset");
    reg_expect(NORM_FLOOR, 32'h1, "NORM_FLOOR after reset");
    reg_expect(SNAPSHOT_COUNT, 32'h0, "SNAPSHOT_COUNT after reset");
    reg_expect(STEP_COUNT, 32'h0, "STEP_COUNT after reset");
    reg_expect(SWAP_COUNT, 32'h0, "SWAP_COUNT after reset");
    reg_expect(WEAK_COLUMNS, 32'h0, "WEAK_COLUMNS after reset");
    reg_expect(DROPPED_VECTORS, 32'h0, "DROPPED_VECTORS after reset");
    reg_expect(BANK_ERRORS, 32'h0, "BANK_ERRORS after reset");
    reg_expect(MAX_UPDATE, 32'h0, "MAX_UPDATE_CYCLES after reset");
    reg_expect(MAX_STEP, 32'h0, "MAX_STEP_CYCLES after reset");
    reg_read(STATUS, data);
    if (data[1] !== 1'b1 || data[3] !== 1'b0 || data[31:5] !== 0)
      fail($sformatf("STATUS after reset is 0x%08x", data));
    reg_expect(V_BASE + 4 * (16 * 3 + 3), DEFAULT_WORD, "V[3][3] after reset");
    reg_expect(V_BASE + 4 * (16 * 3 + 4), 32'h0, "V[3][4] after reset");
    reg_expect(V_BASE + 4 * (16 * 7 + 7), DEFAULT_WORD, "V[7][7] after reset");
    window_expect(R_RE_BASE + 4 * 0, 32'h0, "R_RE[0] after reset");
    window_expect(R_IM_BASE + 4 * 135, 32'h0, "R_IM[135] after reset");
  endtask

  // The clearing sweep of R may refuse a few reads.
  task automatic window_expect(input logic [31:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    bit          error = 1'b1;
    for (int tries = 0; tries < 50 && error; tries++)
      bus_read(addr, data, error);
    if (error)
      fail($sformatf("%s answers ERROR", name));
    else if (data !== value)
      fail($sformatf("%s reads 0x%08x, expected 0x%08x", name, data, value));
  endtask

  // The link and bus resets end at their own edges, then the core reset, and the case starts
  // from a SYNC once the registers hold its settings.
  task automatic release_resets();
    adc_live = 1'b0;
    ready_mode = 0;
    #200.0;
    @(posedge clk_link);
    #1.0;
    rst_link_n = 1'b1;
    @(posedge clk_ahb);
    #1.0;
    rst_ahb_n = 1'b1;
    core_reset_pulse(40);
    wait_core_ready();
  endtask

  task automatic start_case(input logic [31:0] control);
    program_case(control);
    adc_live = 1'b1;
    pulse_sync(4);
  endtask

  task automatic bring_up(input logic [31:0] control);
    release_resets();
    start_case(control);
  endtask

  task automatic wait_vector(input int k);
    while (!(have_last && !sequence_pending && last_k >= k))
      @(posedge clk_link);
  endtask

  task automatic wait_link_word(input int index);
    while (!(word_index == index && link_valid))
      @(posedge clk_link);
  endtask

  // MODEL RESULTS OVER THE BUS
  // Reads of R and V are bracketed by reads of the snapshot or step count. Where the count did
  // not move, each entry read OKAY belongs to that snapshot or step and is compared with the model.
  int          r_compared = 0;
  int          r_saturated = 0;
  logic [31:0] dc_cov_config;
  int          v_compared = 0;
  int          window_errors = 0;
  int          busy_errors_seen = 0;
  int          busy_seen [4];
  bit          watch_on = 1'b0;
  bit          watch_done = 1'b1;

  function automatic logic [31:0] model_r(input int n, input int entry, input bit imaginary, output bit known);
    known = 1'b1;
    if (n == 0)
      return 32'd0;
    if (!r_line.exists(n * 256 + entry)) begin
      known = 1'b0;
      return 32'd0;
    end
    return r_mem[r_line[n * 256 + entry] * 4 + (imaginary ? 3 : 2)];
  endfunction

  function automatic logic [31:0] model_v(input int g, input int index, output bit known);
    known = 1'b1;
    if (g == 0)
      return (index / 16 == index % 16) ? DEFAULT_WORD : 32'd0;
    if (!v_line.exists(g * 256 + index)) begin
      known = 1'b0;
      return 32'd0;
    end
    return v_mem[v_line[g * 256 + index] * 4 + 3];
  endfunction

  task automatic check_r_chunk(input int first, input bit imaginary);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] value [8];
    bit          error [8];
    bit          known;
    logic [31:0] expected;

    reg_read(SNAPSHOT_COUNT, count_before);
    for (int i = 0; i < 8; i++)
      if (first + i < 136)
        bus_read((imaginary ? R_IM_BASE : R_RE_BASE) + 4 * (first + i), value[i], error[i]);
    reg_read(SNAPSHOT_COUNT, count_after);
    if (count_before != count_after)
      return;
    for (int i = 0; i < 8; i++) begin
      if (first + i >= 136)
        continue;
      if (error[i]) begin
        window_errors++;
        continue;
      end
      if (adc_dc)
        expected = dc_r(int'(count_before), first + i, imaginary, dc_cov_config);
      else
        expected = model_r(int'(count_before), first + i, imaginary, known);
      if (!adc_dc && !known)
        continue;
      r_compared++;
      if (adc_dc && (value[i] == 32'h7FFF_FFFF || value[i] == 32'h8000_0000))
        r_saturated++;
      if (value[i] !== expected)
        fail_data($sformatf("R_%s[%0d] after snapshot %0d is 0x%08x, model 0x%08x", imaginary ? "IM" : "RE",
                       first + i, count_before, value[i], expected));
    end
  endtask

  task automatic check_v_chunk(input int first);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] value [8];
    bit          error [8];
    bit          known;
    logic [31:0] expected;

    reg_read(STEP_COUNT, count_before);
    for (int i = 0; i < 8; i++)
      bus_read(V_BASE + 4 * (first + i), value[i], error[i]);
    reg_read(STEP_COUNT, count_after);
    if (count_before != count_after)
      return;
    for (int i = 0; i < 8; i++) begin
      if (error[i]) begin
        window_errors++;
        continue;
      end
      expected = model_v(int'(count_before), first + i, known);
      if (!known)
        continue;
      v_compared++;
      if (value[i] !== expected)
        fail_data($sformatf("V[%0d][%0d] after step %0d is 0x%08x, model 0x%08x", (first + i) / 16, (first + i) % 16,
                       count_before, value[i], expected));
    end
  endtask

  // A window read between two STATUS reads that both show the owner busy must answer ERROR.
  task automatic check_busy_window(input int status_bit, input logic [31:0] addr);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] value;
    bit          error;

    reg_read(STATUS, count_before);
    if (!count_before[status_bit])
      return;
    bus_read(addr, value, error);
    reg_read(STATUS, count_after);
    if (!count_after[status_bit])
      return;
    busy_errors_seen++;
    busy_seen[status_bit]++;
    if (!error)
      fail($sformatf("read of 0x%03x while STATUS[%0d] is set answered OKAY", addr, status_bit));
  endtask

  task automatic watch_model();
    int r_entry = 0;
    int v_entry = 0;
    bit imaginary = 1'b0;
    watch_done = 1'b0;
    while (watch_on) begin
      check_r_chunk(r_entry, imaginary);
      r_entry += 8;
      if (r_entry >= 136) begin
        r_entry = 0;
        imaginary = !imaginary;
      end
      check_v_chunk(v_entry);
      v_entry = (v_entry + 8) % 128;
      check_busy_window(2, R_RE_BASE + 4 * random_below(136));
      check_busy_window(3, V_BASE + 4 * random_below(128));
    end
    watch_done = 1'b1;
  endtask

  // SUMMARY
  task automatic finish_run();
    #100.0;
    $display("vectors received %0d, checked against the model %0d, beyond the case %0d, missing %0d",
             vectors_received, vectors_checked, vectors_unexpected, vectors_missing);
    if (vectors_checked == 0)
      fail("no vector was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s, %0d of them data mismatches", errors, test_name, data_errors);
    $finish;
  endtask

  // TESTS
  task automatic run_workload();
    logic [31:0] update_cycles;
    logic [31:0] step_cycles;
    logic [31:0] dropped;
    logic [31:0] bank_errors;
    logic [31:0] steps;
    logic [31:0] swaps;
    logic [31:0] weak_columns;
    logic [31:0] status;
    realtime     stall_end;
    real         ksps;

    load_case(case_name);
    bring_up(32'h3);
    timing_on = 1'b1;
    watch_on = 1'b1;
    fork
      watch_model();
    join_none
    wait_vector(8);
    stall_end = $realtime + real'(last_case_k - 70) * 256.0 * period_ns;
    stall_bursts(stall_end);
    wait_vector(last_case_k);
    watch_on = 1'b0;
    timing_on = 1'b0;
    wait (watch_done);

    reg_read(MAX_UPDATE, update_cycles);
    reg_read(MAX_STEP, step_cycles);
    reg_read(DROPPED_VECTORS, dropped);
    reg_read(BANK_ERRORS, bank_errors);
    reg_read(STEP_COUNT, steps);
    reg_read(SWAP_COUNT, swaps);
    reg_read(WEAK_COLUMNS, weak_columns);
    $display("steps %0d, swaps %0d, weak columns %0d, dropped %0d, R entries compared %0d, V entries compared %0d",
             steps, swaps, weak_columns, dropped, r_compared, v_compared);
    if (bank_errors != 0)
      fail($sformatf("BANK_ERRORS is %0d", bank_errors));
    if (dropped != vectors_missing)
      fail($sformatf("DROPPED_VECTORS is %0d but %0d vectors are missing", dropped, vectors_missing));
    if (steps < 2 || swaps < 2 || matrix_g < 2)
      fail($sformatf("only %0d steps, %0d swaps and %0d matrices on the link", steps, swaps, matrix_g));
    if (busy_seen[3] == 0)
      fail("no V read was tried while STATUS showed a tracker step");
    if (swaps != steps && swaps + 1 != steps)
      fail($sformatf("%0d swaps after %0d steps", swaps, steps));
    if (update_cycles < 135)
      fail($sformatf("MAX_UPDATE_CYCLES is %0d, shorter than 136 entries", update_cycles));
    if (step_cycles < 1024)
      fail($sformatf("MAX_STEP_CYCLES is %0d, shorter than the reads of W = RV", step_cycles));
    reg_read(STATUS, status);
    if (status[4] !== 1'b1 || status[1] !== 1'b0)
      fail($sformatf("STATUS after tracked swaps is 0x%08x", status));
    if (r_compared < 272 || v_compared < 128)
      fail($sformatf("only %0d R and %0d V entries compared with the model", r_compared, v_compared));
    if (test_name == "deadcoil" && weak_columns == 0)
      fail("no weak column with a dead coil");
    if (test_name == "deadcoil")
      reset_in_rewrite();
    if (test_name == "workload") begin
      ksps = (timed_vectors > 1) ? real'(timed_vectors - 1) * 1.0e6 / (last_vector_time - first_vector_time) : 0.0;
      $display("FIGURE cov_update_cycles %0d", update_cycles);
      $display("FIGURE tracker_step_cycles %0d", step_cycles);
      $display("FIGURE output_ksps %0.2f", ksps);
      $display("FIGURE lost_vectors %0d", vectors_missing > int'(dropped) ? vectors_missing : int'(dropped));
    end
  endtask

  // A core reset just after a tracker step, while the bank writer loads its matrix, must leave
  // the default matrix in both banks.
  task automatic reset_in_rewrite();
    logic [31:0] status;
    int          polls = 0;

    status = 0;
    while (!status[3] && polls < 5000) begin
      reg_read(STATUS, status);
      polls++;
    end
    while (status[3] && polls < 5000) begin
      reg_read(STATUS, status);
      polls++;
    end
    if (polls >= 5000)
      fail("no tracker step seen after the case");
    adc_live = 1'b0;
    core_reset_pulse(32);
    wait_core_ready();
    check_reset_values();
    wait_vector(1);
    program_case(32'h1);
    adc_live = 1'b1;
    pulse_sync(3);
    wait_vector(30);
    $display("core reset in a rewrite: default matrix checked on 30 vectors");
  endtask

  // SYNC in mid-stream at each divider phase, the last one with the covariance running from
  // its first snapshot, so that R follows the model from there. Each partition's ADC stream
  // comes two cycles early, one early, one late and on time across the four, which must give
  // the same frames. The last SYNC comes 11 clk_core edges after a multiple of 256 from the
  // previous S, also divider phase 3: its phase_clear then falls on coil words 0 and 1 of a
  // sample while words 2 and 3 still arrive, and that cut sample must not make a snapshot. The
  // test ends with restarts close together.
  task automatic run_sync();
    longint      previous_s;
    int          resumed_k;
    int          phases [4] = '{1, 2, 0, 3};
    int          shifts [4] = '{-2, -1, 1, 0};
    int          period;
    int          offset;
    logic [31:0] snapshot;

    load_case(case_name);
    bring_up(32'h0);
    previous_s = origin_next - 16;
    foreach (phases[i]) begin
      resumed_k = 12 + 5 * i;
      wait_vector(resumed_k);
      if (i == 3) begin
        reg_expect(SNAPSHOT_COUNT, 32'h0, "SNAPSHOT_COUNT with the covariance disabled");
        reg_write(CONTROL, 32'h1);
      end
      period = (i == 3) ? 256 : 4;
      offset = (i == 3) ? 11 : phases[i];
      do begin
        @(posedge clk_core);
        #0.8;
      end while (((core_edge + 1 - previous_s) % period) != offset);
      sync_in = 1'b1;
      for (int k = 0; k < 4; k++)
        shift_request[k] = shifts[(i + k) % 4];
      start_sequence(core_edge + 1, 1'b0);
      previous_s = origin_next - 16;
      repeat (1 + i * 3)
        @(posedge clk_core);
      #1.0;
      sync_in = 1'b0;
      if (i == 3) begin
        repeat (2000)
          @(posedge clk_core);
        reg_expect(SNAPSHOT_COUNT, 32'h0, "SNAPSHOT_COUNT after the SYNC that cut a sample");
      end
      wait_vector(resumed_k);
    end
    for (int pass = 0; pass < 2; pass++)
      for (int first = 0; first < 136; first += 8) begin
        check_r_chunk(first, 1'b0);
        check_r_chunk(first, 1'b1);
      end
    reg_read(SNAPSHOT_COUNT, snapshot);
    $display("after the last SYNC: %0d snapshots, %0d R entries compared", snapshot, r_compared);
    if (r_compared < 272)
      fail($sformatf("only %0d R entries compared after the last SYNC", r_compared));
    wait_vector(100);
    close_restarts();
  endtask

  // SYNC captured first at edge s_edge, with sync_in low at the edge before. A silenced ADC streams zeros
  // from there on.
  task automatic sync_at(input longint s_edge, input bit silence);
    if (core_edge + 1 > s_edge)
      fail($sformatf("SYNC due at edge %0d is already past", s_edge));
    while (core_edge + 1 < s_edge) begin
      @(posedge clk_core);
      #1.0;
    end
    if (silence)
      adc_live = 1'b0;
    sync_in = 1'b1;
    start_sequence(core_edge + 1, 1'b0);
    repeat (2)
      @(posedge clk_core);
    #1.0;
    sync_in = 1'b0;
  endtask

  // A second restart 8 to 11 clk_core edges after the previous one, with sync_in low for at least one edge in
  // between. The ADC streams frames for the later S, and every vector from count 0 on must match. After the
  // core reset the registers hold NCO_STEP at 0, so the ADC holds one constant level for each coil there.
  task automatic close_restarts();
    int errors_before;

    for (int spacing = 8; spacing <= 11; spacing++) begin
      errors_before = data_errors;
      pulse_sync(1);
      sync_at(origin_next - 16 + spacing, 1'b0);
      wait_vector(3);
      if (data_errors != errors_before)
        fail($sformatf("SYNC %0d edges after a SYNC: %0d data mismatches in vectors 0 to 3", spacing,
                       data_errors - errors_before));
    end

    dc_sample = '{14'd1200, -14'sd700, 14'd3100, -14'sd2500, 14'd90, -14'sd4100, 14'd2222, -14'sd1313,
                  14'd4000, -14'sd60, 14'd1717, -14'sd3030, 14'd505, -14'sd909, 14'd2600, -14'sd1900};
    dc_model();
    adc_dc = 1'b1;
    for (int spacing = 8; spacing <= 11; spacing++) begin
      errors_before = data_errors;
      core_reset_pulse(32);
      sync_at(origin_next - 16 + spacing, 1'b0);
      wait_vector(3);
      if (data_errors != errors_before)
        fail($sformatf("SYNC %0d edges after the core reset release: %0d data mismatches in vectors 0 to 3", spacing,
                       data_errors - errors_before));
    end
    adc_dc = 1'b0;
    $display("SYNC 8 to 11 edges after a SYNC and after the core reset release: vectors 0 to 3 checked each time");
  endtask

  // SNAPSHOT AND RESTART
  // Undisturbed, coil word 0 of output sample j leaves the partitions in the clk_h cycle that begins at
  // S + 4108 + 256 j. A SYNC at S + 4100 + 256 j + p, for divider phase p = 0 to 3, stops the divided clocks so
  // that words 0 and 1 of sample j leave in the clk_h cycles that begin at the new S + 12 and S + 14.
  localparam int WORD_ZERO_SYNC_EDGES = 4100;

  function automatic longint word_zero_sync_edge(input int sample, input int phase);
    return origin_next - 16 + WORD_ZERO_SYNC_EDGES + 256 * sample + phase;
  endfunction

  // Every entry of R read once and compared with the model after the given snapshot
  task automatic compare_r(input int snapshot, input string what);
    logic [31:0] count;
    logic [31:0] value;
    logic [31:0] expected;
    bit          error;
    bit          known;
    string       name;
    int          differ = 0;

    reg_read(SNAPSHOT_COUNT, count);
    if (count != snapshot)
      fail($sformatf("%s: SNAPSHOT_COUNT is %0d, expected %0d", what, count, snapshot));
    for (int part = 0; part < 2; part++)
      for (int entry = 0; entry < 136; entry++) begin
        name = $sformatf("R_%s[%0d]", part == 1 ? "IM" : "RE", entry);
        bus_read((part == 1 ? R_IM_BASE : R_RE_BASE) + 4 * entry, value, error);
        expected = model_r(snapshot, entry, part == 1, known);
        if (error)
          fail({what, ": ", name, " answered ERROR"});
        else if (!known)
          fail({what, ": ", name, " has no model value"});
        else if (value !== expected) begin
          differ++;
          fail_data($sformatf("%s: %s is 0x%08x, model 0x%08x", what, name, value, expected));
        end
        r_compared++;
      end
    if (differ > 0)
      fail($sformatf("%s: %0d of 272 R entries differ from the model after snapshot %0d", what, differ, snapshot));
  endtask

  task automatic wait_update_done();
    logic [31:0] status;
    int          polls = 0;

    status = 32'h4;
    while (status[2] && polls < 100) begin
      reg_read(STATUS, status);
      polls++;
    end
    if (status[2])
      fail("covariance update still running after 100 STATUS reads");
  endtask

  // A SYNC puts the coil words of sample 17 at S + 12 and S + 14 while the update of snapshot sample 16 reads
  // the buffer. The core reset before it clears R, so that R follows the model from the case's first snapshot.
  task automatic sync_in_update(input int phase);
    adc_live = 1'b0;
    core_reset_pulse(32);
    wait_core_ready();
    program_case(32'h1);
    adc_live = 1'b1;
    pulse_sync(4);
    sync_at(word_zero_sync_edge(17, phase), 1'b0);
    reg_write(CONTROL, 32'h0);
    wait_update_done();
    compare_r(2, $sformatf("SYNC at phase %0d on the words of sample 17", phase));
  endtask

  // With the covariance off, R_RE and STATUS are read in turn from 0.6 to 1.8 us after the last frame of each
  // snapshot sample. The start moves by 20 ns from one snapshot to the next, over more than one pair of reads
  // (about 480 ns), so that reads of both kinds meet every clk_q cycle of the window. The tracker is on for the
  // second half.
  task automatic reads_while_disabled(input int snapshot);
    longint      s_edge = origin_next - 16;
    int          first = 0;
    realtime     last_frame;
    realtime     start;
    realtime     asked;
    int          entry = 0;
    int          reads = 0;
    int          refused = 0;
    int          busy = 0;
    logic [31:0] value;
    logic [31:0] expected;
    bit          error;
    bit          known;

    while (core_edge_time + real'(s_edge + SETTLE_EDGES + 4096 * first - core_edge) * period_ns < $realtime + 1000.0)
      first++;
    for (int step = 0; step < 26; step++) begin
      if (step == 13)
        reg_write(CONTROL, 32'h2);
      last_frame = core_edge_time + real'(s_edge + SETTLE_EDGES + 4096 * (first + step) - core_edge) * period_ns;
      start = last_frame + 600.0 + 20.0 * real'(step);
      if ($realtime > start)
        fail($sformatf("reads near snapshot sample %0d start late", 16 * (first + step)));
      else
        #(start - $realtime);
      while ($realtime < last_frame + 1800.0) begin
        asked = $realtime;
        bus_read(R_RE_BASE + 4 * entry, value, error);
        expected = model_r(snapshot, entry, 1'b0, known);
        reads++;
        if (error) begin
          refused++;
          fail($sformatf("R_RE[%0d] asked %0.0f ns after the last frame of sample %0d answered ERROR", entry,
                         asked - last_frame, 16 * (first + step)));
        end else if (value !== expected)
          fail_data($sformatf("R_RE[%0d] is 0x%08x with the covariance off, model 0x%08x", entry, value, expected));
        entry = (entry + 1) % 136;
        asked = $realtime;
        reg_read(STATUS, value);
        if (value[2]) begin
          busy++;
          fail($sformatf("STATUS asked %0.0f ns after the last frame of sample %0d is 0x%08x, covariance off",
                         asked - last_frame, 16 * (first + step), value));
        end
      end
    end
    reg_expect(SNAPSHOT_COUNT, snapshot, "SNAPSHOT_COUNT with the covariance off");
    $display("covariance off: %0d R_RE reads near 26 snapshot arrivals, %0d answered ERROR, %0d STATUS reads busy",
             reads, refused, busy);
  endtask

  // The update of snapshot 17 waits behind W = RV of the step after snapshot 16, and a SYNC puts the words of
  // sample 257 at S + 12 and S + 14 meanwhile. The new stream is silent, since under the tracked matrix the
  // model has no vectors from count 0.
  task automatic sync_behind_step(input int phase);
    logic [31:0] count;
    int          polls = 0;

    adc_live = 1'b0;
    core_reset_pulse(32);
    wait_core_ready();
    program_case(32'h3);
    adc_live = 1'b1;
    pulse_sync(4);
    wait_vector(256);
    sync_at(word_zero_sync_edge(257, phase), 1'b1);
    count = 0;
    while (count < 17 && polls < 200) begin
      reg_read(SNAPSHOT_COUNT, count);
      polls++;
    end
    reg_write(CONTROL, 32'h0);
    wait_update_done();
    compare_r(17, $sformatf("SYNC at phase %0d on the words of sample 257, update behind W = RV", phase));
  endtask

  task automatic run_covariance();
    load_case(case_name);
    release_resets();
    for (int phase = 0; phase < 4; phase++)
      sync_in_update(phase);
    reads_while_disabled(2);
    sync_behind_step(0);
    $display("R compared after SYNCs in snapshot updates: %0d entries", r_compared);
  endtask

  task automatic run_overflow();
    logic [31:0] dropped;
    int          missing_before;

    load_case(case_name);
    bring_up(32'h1);
    wait_vector(10);
    wait_link_word(4);
    ready_mode = 2;
    #110000.0;
    ready_mode = 1;
    missing_before = vectors_missing;
    wait_vector(120);
    ready_mode = 0;
    wait_vector(130);
    reg_read(DROPPED_VECTORS, dropped);
    $display("overflow: %0d vectors dropped, %0d missing on the link", dropped, vectors_missing);
    if (vectors_missing < 5)
      fail($sformatf("a 110 us stall lost only %0d vectors", vectors_missing));
    if (dropped != vectors_missing)
      fail($sformatf("DROPPED_VECTORS is %0d but %0d vectors are missing", dropped, vectors_missing));
  endtask

  // Test mode with scan_en low, from the start of the run: every clock root takes clk_core and the
  // resets come straight from their ports. The bus clock port stays low, so the bus answers only
  // through the test mux of clk_ahb. The mode changes only while every reset is asserted and clk_core
  // is low, so an edge that a mux makes in the switch reaches no running logic.
  task automatic check_test_mode();
    @(negedge clk_core);
    #1.0;
    test_mode = 1'b1;
    #100.0;
    @(posedge clk_core);
    #1.0;
    rst_ahb_n = 1'b1;
    rst_core_n = 1'b1;
    wait_core_ready();
    reg_expect(CONTROL, 32'h3, "CONTROL in test mode");
    reg_write(NORM_FLOOR, 32'h0000_5A5A);
    reg_expect(NORM_FLOOR, 32'h0000_5A5A, "NORM_FLOOR written in test mode");
    $display("bus in test mode: ID, CONTROL and NORM_FLOOR answered on clk_core");

    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    repeat (8)
      @(posedge clk_core);
    @(negedge clk_core);
    #1.0;
    test_mode = 1'b0;
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] snapshot;
    bit          error;

    load_case(case_name);
    check_test_mode();
    release_resets();
    check_reset_values();

    // read and write back
    reg_write(NCO_STEP, 32'hDEAD_BEEF);
    reg_expect(NCO_STEP, 32'hDEAD_BEEF, "NCO_STEP pattern");
    reg_write(NORM_FLOOR, 32'h8000_0001);
    reg_expect(NORM_FLOOR, 32'h8000_0001, "NORM_FLOOR pattern");
    reg_write(COV_CONFIG, 32'hFFFF_FFFF);
    reg_expect(COV_CONFIG, 32'h0000_0F1F, "COV_CONFIG with every bit written");
    reg_write(TRACK_CONFIG, 32'hFFFF_FF5A);
    reg_expect(TRACK_CONFIG, 32'h0000_005A, "TRACK_CONFIG with every bit written");
    reg_write(CONTROL, 32'hFFFF_FFFD);
    reg_expect(CONTROL, 32'h1, "CONTROL with every bit written");
    reg_expect(32'hABCD_E000 + ID, ID_VALUE, "ID with address bits [31:12] set");

    // read-only registers and windows
    expect_error(1'b1, ID, 3'd2, "write to ID");
    expect_error(1'b1, STATUS, 3'd2, "write to STATUS");
    expect_error(1'b1, SNAPSHOT_COUNT, 3'd2, "write to SNAPSHOT_COUNT");
    expect_error(1'b1, MAX_STEP, 3'd2, "write to MAX_STEP_CYCLES");
    expect_error(1'b1, DROPPED_VECTORS, 3'd2, "write to DROPPED_VECTORS");
    expect_error(1'b1, R_RE_BASE + 4 * 17, 3'd2, "write to R_RE");
    expect_error(1'b1, R_IM_BASE + 4 * 135, 3'd2, "write to R_IM");
    expect_error(1'b1, V_BASE + 4 * 5, 3'd2, "write to V");
    reg_expect(ID, ID_VALUE, "ID after a write");
    reg_expect(DROPPED_VECTORS, 32'h0, "DROPPED_VECTORS after a write");
    reg_expect(V_BASE + 4 * 5, 32'h0, "V[0][5] after a write");
    reg_expect(V_BASE, DEFAULT_WORD, "V[0][0] after a write");
    reg_expect(R_IM_BASE + 4 * 135, 32'h0, "R_IM[135] after a write");

    // unmapped offsets
    expect_error(1'b0, 32'h03C, 3'd2, "read of 0x03C");
    expect_error(1'b0, 32'h100, 3'd2, "read of 0x100");
    expect_error(1'b0, 32'h3FC, 3'd2, "read of 0x3FC");
    expect_error(1'b0, R_RE_BASE + 4 * 136, 3'd2, "read of R_RE[136]");
    expect_error(1'b0, R_IM_BASE + 4 * 136, 3'd2, "read of R_IM[136]");
    expect_error(1'b0, V_BASE + 4 * 128, 3'd2, "read of V[8][0]");
    expect_error(1'b0, 32'hFFC, 3'd2, "read of 0xFFC");
    expect_error(1'b1, 32'h040, 3'd2, "write to 0x040");

    // sizes and alignment
    expect_error(1'b0, ID, 3'd0, "byte read");
    expect_error(1'b0, ID, 3'd1, "halfword read");
    expect_error(1'b0, ID, 3'd3, "doubleword read");
    expect_error(1'b1, NCO_STEP, 3'd0, "byte write");
    expect_error(1'b1, NCO_STEP + 2, 3'd1, "halfword write");
    expect_error(1'b0, NCO_STEP + 1, 3'd2, "unaligned word read");
    expect_error(1'b1, NCO_STEP + 2, 3'd2, "unaligned word write");
    reg_expect(NCO_STEP, 32'hDEAD_BEEF, "NCO_STEP after refused writes");

    // incrementing bursts, served as single transfers in order
    set_transfer(0, 1'b1, NCO_STEP, case_nco_step, 1'b0);
    set_transfer(1, 1'b1, COV_CONFIG, case_cov_config, 1'b1);
    set_transfer(2, 1'b1, TRACK_CONFIG, case_track_config, 1'b1);
    set_transfer(3, 1'b1, NORM_FLOOR, case_norm_floor, 1'b1);
    ahb_run(4);
    for (int i = 0; i < 4; i++)
      if (xfer[i].error || !xfer[i].done)
        fail($sformatf("burst write %0d failed", i));
    for (int i = 0; i < 7; i++)
      set_transfer(i, 1'b0, ID + 4 * i, 32'h0, i > 0);
    ahb_run(7);
    if (xfer[0].rdata != ID_VALUE || xfer[1].rdata != 32'h1 || xfer[3].rdata != case_nco_step ||
        xfer[4].rdata != case_cov_config || xfer[5].rdata != case_track_config || xfer[6].rdata != case_norm_floor)
      fail("burst read returned other values than single reads");
    for (int i = 0; i < 4; i++)
      set_transfer(i, 1'b0, BANK_ERRORS + 4 * i, 32'h0, i > 0);
    ahb_run(4);
    if (xfer[0].error || xfer[1].error || xfer[2].error || !xfer[3].error)
      fail("burst running into an unmapped offset answered wrongly");

    start_case(32'h1);

    // R window while an update runs, and R against the model when quiet
    for (int tries = 0; tries < 1000 && busy_errors_seen == 0; tries++)
      check_busy_window(2, R_RE_BASE + 4 * (tries % 136));
    if (busy_errors_seen == 0)
      fail("no covariance update seen in STATUS");
    for (int first = 0; first < 136; first += 8)
      check_r_chunk(first, 1'b0);
    for (int first = 0; first < 136; first += 8)
      check_r_chunk(first, 1'b1);
    for (int first = 0; first < 128; first += 8)
      check_v_chunk(first);
    reg_read(SNAPSHOT_COUNT, snapshot);
    $display("R entries compared %0d, V entries compared %0d after snapshot %0d", r_compared, v_compared, snapshot);
    if (r_compared < 100 || v_compared < 100)
      fail($sformatf("only %0d R and %0d V entries compared", r_compared, v_compared));
    reg_read(STATUS, data);
    if (data[4] !== 1'b1 || data[1] !== 1'b1)
      fail($sformatf("STATUS in operation is 0x%08x", data));
    wait_vector(last_case_k);
    bus_read(ID, data, error);
    check_saturation();
    cut_writes_by_core_reset();
  endtask

  // Full-scale constant samples after a core reset, with the covariance at s = 0 and k = 4: coils at
  // the ends of the ADC range drive the FIR into saturation at both ends, and R entries of those coils
  // into saturation of either sign within two snapshots.
  task automatic check_saturation();
    logic [31:0] snapshot;
    int          compared_before = r_compared;

    dc_sample = '{14'h1FFF, 14'h2000, 14'd5000, -14'sd1234, 14'h1FFF, 14'd0, 14'h2000, 14'd77,
                  14'd4000, -14'sd4000, 14'd1, -14'sd1, 14'h1FFF, 14'h2000, 14'd300, -14'sd300};
    dc_model();
    dc_cov_config = 32'h0000_0400;
    adc_live = 1'b0;
    core_reset_pulse(32);
    wait_core_ready();
    reg_write(NCO_STEP, 32'h0);
    reg_write(COV_CONFIG, dc_cov_config);
    reg_write(CONTROL, 32'h1);
    adc_dc = 1'b1;
    adc_live = 1'b1;
    pulse_sync(4);
    wait_vector(34);
    for (int first = 0; first < 136; first += 8) begin
      check_r_chunk(first, 1'b0);
      check_r_chunk(first, 1'b1);
    end
    reg_read(SNAPSHOT_COUNT, snapshot);
    $display("constant full-scale input: vectors to %0d, %0d R entries compared after snapshot %0d, %0d saturated",
             last_k, r_compared - compared_before, snapshot, r_saturated);
    if (r_compared - compared_before < 136 || r_saturated < 8)
      fail($sformatf("only %0d R entries compared and %0d saturated with full-scale input",
                     r_compared - compared_before, r_saturated));
    wait_vector(last_k + 2);
    adc_live = 1'b0;
    adc_dc = 1'b0;
  endtask

  // A write whose address phase falls in the first cycles of a core reset is answered ERROR, whichever
  // step of its handshake the reset reaches, and the register keeps its reset value.
  task automatic cut_writes_by_core_reset();
    logic [31:0] data;
    bit          error;
    int          refused = 0;

    for (int delay = 0; delay < 16; delay++) begin
      fork
        core_reset_pulse(32);
        begin
          @(posedge clk_core);
          #(1.0 + 8.0 * real'(delay));
          ahb_single(1'b1, NORM_FLOOR, 32'h0000_0BAD, 3'd2, data, error);
          refused += error;
          if (!error)
            fail($sformatf("write %0.0f ns into a core reset answered OKAY", 8.0 * real'(delay)));
        end
      join
      wait_core_ready();
      reg_expect(NORM_FLOOR, 32'h1, "NORM_FLOOR after a write cut by the core reset");
    end
    $display("writes cut by a core reset: %0d of 16 answered ERROR", refused);
  endtask

  task automatic run_rst_core();
    logic [31:0] data;
    bit          error;
    bit          in_flight_error;
    logic [31:0] in_flight_data;

    load_case(case_name);
    bring_up(32'h1);
    wait_vector(8);
    reg_write(CONTROL, 32'h0);

    // a word outstanding and an access in flight
    wait_link_word(3);
    ready_mode = 2;
    #40.0;
    fork
      ahb_single(1'b0, NCO_STEP, 32'h0, 3'd2, in_flight_data, in_flight_error);
      begin
        @(posedge clk_ahb);
        @(posedge clk_ahb);
        adc_live = 1'b0;
        old_vectors_allowed = 1;
        core_reset_pulse(32);
      end
    join
    $display("read in flight at the core reset: %s", in_flight_error ? "ERROR" : "OKAY");
    if (!in_flight_error && in_flight_data != case_nco_step)
      fail($sformatf("read cut by the core reset returned 0x%08x with OKAY", in_flight_data));

    // access in the first cycle after the release
    ahb_now = 1'b1;
    bus_read(NCO_STEP, data, error);
    $display("read in the first cycle after the core reset: %s", error ? "ERROR" : "OKAY");
    if (!error && data != 0)
      fail($sformatf("first access after the core reset read NCO_STEP 0x%08x", data));
    ready_mode = 1;
    wait_core_ready();
    check_reset_values();

    // silent inputs settle to zero, then the case again
    wait_vector(2);
    ready_mode = 0;
    program_case(32'h1);
    adc_live = 1'b1;
    pulse_sync(2);
    wait_vector(last_case_k);

    // an access while the core is held in reset
    adc_live = 1'b0;
    fork
      begin
        @(posedge clk_core);
        #1.0;
        rst_core_n = 1'b0;
      end
      begin
        #120.0;
        bus_read(ID, data, error);
        if (!error)
          fail("read while the core is in reset answered OKAY");
      end
    join
    repeat (64)
      @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    start_sequence(core_edge + 3, 1'b1);

    // a reset while the default matrix is being loaded
    #600.0;
    reg_read(STATUS, data);
    $display("STATUS 0x%08x when the core reset cuts the default matrix load", data);
    if (data[4])
      fail("default matrix already loaded 0.6 us after the core reset");
    core_reset_pulse(32);
    wait_core_ready();
    reg_expect(CONTROL, 32'h3, "CONTROL after the third core reset");
    wait_vector(1);
    program_case(32'h1);
    adc_live = 1'b1;
    pulse_sync(3);
    wait_vector(24);
  endtask

  task automatic run_rst_link();
    logic [31:0] data;
    logic [31:0] dropped;
    bit          error;
    int          k_before;
    int          lost;

    load_case(case_name);
    bring_up(32'h1);
    wait_vector(6);
    wait_link_word(5);
    ready_mode = 2;
    #3000.0;
    k_before = last_k;
    fork
      begin
        bus_read(ID, data, error);
        if (error || data != ID_VALUE)
          fail("bus access during the link reset failed");
      end
      begin
        @(posedge clk_link);
        #1.0;
        rst_link_n = 1'b0;
        repeat (16)
          @(posedge clk_link);
        #1.0;
        rst_link_n = 1'b1;
        gap_allowed = 1'b1;
        ready_mode = 0;
      end
    join
    wait_vector(k_before + 4);
    if (vectors_missing < 2)
      fail($sformatf("only %0d vectors lost at the link reset: the cut one and those queued during the stall",
                     vectors_missing));
    reg_read(DROPPED_VECTORS, dropped);
    if (dropped > vectors_missing)
      fail($sformatf("DROPPED_VECTORS is %0d but only %0d vectors are missing", dropped, vectors_missing));
    $display("link reset: %0d vectors missing, %0d counted as dropped", vectors_missing, dropped);

    // a reset at a vector boundary with random stall
    ready_mode = 1;
    wait_vector(k_before + 12);
    wait_link_word(0);
    @(posedge clk_link);
    #1.0;
    rst_link_n = 1'b0;
    repeat (16)
      @(posedge clk_link);
    #1.0;
    rst_link_n = 1'b1;
    gap_allowed = 1'b1;
    wait_vector(last_case_k);
    reg_expect(BANK_ERRORS, 32'h0, "BANK_ERRORS");

    // flush length
    // The flush closes at the ninth clk_link edge after the release, two of them in the reset
    // synchronizer, so eight edges must leave the queue shut and nine must open it.
    ready_mode = 0;
    stop_link_after_reset(8, lost);
    if (lost < 10)
      fail($sformatf("queue took vectors after 8 clk_link edges from the link reset release (%0d lost)", lost));
    stop_link_after_reset(9, lost);
    if (lost >= 10)
      fail($sformatf("queue still dropped vectors 9 clk_link edges after the link reset release (%0d lost)", lost));
  endtask

  // A link reset of the minimum length on an empty queue, then single clk_link edges 200 ns apart, then
  // the link clock stopped for ten output samples. A flush still open through the stop loses all ten of
  // them; one that has closed queues them, and they leave once the clock runs again.
  task automatic stop_link_after_reset(input int edges, output int lost);
    int missing_before;
    int received_before;
    int quiet = 0;

    while (quiet < 32) begin
      @(posedge clk_link);
      quiet = link_valid ? 0 : quiet + 1;
    end
    missing_before = vectors_missing;
    #1.0;
    rst_link_n = 1'b0;
    repeat (16)
      @(posedge clk_link);
    link_edges_left = 0;
    #1.0;
    rst_link_n = 1'b1;
    gap_allowed = 1'b1;
    #100.0;

    repeat (edges) begin
      link_edges_left = 1;
      @(posedge clk_link);
      #200.0;
    end
    #(10.0 * 256.0 * period_ns);

    received_before = vectors_received;
    link_edges_left = -1;
    while (vectors_received == received_before)
      @(posedge clk_link);
    lost = vectors_missing - missing_before;
    $display("link clock stopped %0d edges after the link reset release: %0d vectors lost", edges, lost);
  endtask

  // A write or read is cut by rst_ahb_n in each cycle of its handshake. A write leaves the old
  // or the whole new value, and a cut read leaves nothing behind for the next one.
  task automatic run_rst_ahb();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          error;
    int          took_new = 0;

    load_case(case_name);
    bring_up(32'h1);
    wait_vector(4);
    ready_mode = 1;
    for (int cycle = 0; cycle < 12; cycle++) begin
      old_value = 32'h1234_5678 ^ cycle;
      new_value = ~old_value;
      reg_write(NORM_FLOOR, old_value);
      ahb_cut = 1'b0;
      fork
        ahb_single(1'b1, NORM_FLOOR, new_value, 3'd2, data, error);
        begin
          do
            @(posedge clk_ahb);
          while (!(ahb_hsel && ahb_htrans[1] && ahb_hready));
          repeat (cycle)
            @(posedge clk_ahb);
          #1.0;
          rst_ahb_n = 1'b0;
          ahb_cut = 1'b1;
        end
      join
      ahb_cut = 1'b0;
      repeat (8)
        @(posedge clk_ahb);
      #1.0;
      rst_ahb_n = 1'b1;
      if (cycle == 0) begin
        ahb_now = 1'b1;
        ahb_single(1'b1, NORM_FLOOR, 32'h0BAD_0BAD, 3'd2, data, error);
        if (!error)
          fail("write in the first cycle after the bus reset answered OKAY");
      end
      repeat (4)
        @(posedge clk_ahb);
      reg_read(NORM_FLOOR, data);
      if (data == new_value)
        took_new++;
      else if (data != old_value)
        fail($sformatf("write cut in cycle %0d left 0x%08x, neither 0x%08x nor 0x%08x", cycle, data, old_value,
                       new_value));
    end
    $display("bus reset in cycles 0 to 11 of a write: %0d writes completed", took_new);
    if (took_new == 0 || took_new == 12)
      fail($sformatf("%0d of 12 cut writes completed", took_new));

    for (int cycle = 0; cycle < 12; cycle++) begin
      reg_write(NORM_FLOOR, 32'hCAFE_0000 + cycle);
      ahb_cut = 1'b0;
      fork
        ahb_single(1'b0, NCO_STEP, 32'h0, 3'd2, data, error);
        begin
          do
            @(posedge clk_ahb);
          while (!(ahb_hsel && ahb_htrans[1] && ahb_hready));
          repeat (cycle)
            @(posedge clk_ahb);
          #1.0;
          rst_ahb_n = 1'b0;
          ahb_cut = 1'b1;
        end
      join
      ahb_cut = 1'b0;
      repeat (8)
        @(posedge clk_ahb);
      #1.0;
      rst_ahb_n = 1'b1;
      repeat (4)
        @(posedge clk_ahb);
      reg_expect(NORM_FLOOR, 32'hCAFE_0000 + cycle, "read after a cut read");
    end
    reg_expect(NCO_STEP, case_nco_step, "NCO_STEP after the bus resets");
    reg_write(NORM_FLOOR, case_norm_floor);
    wait_vector(last_case_k);
    if (vectors_missing != 0)
      fail("bus resets disturbed the link");
  endtask

  // Address phases taken while only the block's bus reset is asserted, around its release.
  task automatic run_early();
    logic [31:0] data;
    bit          error;
    int          offsets [7] = '{-3, -1, 0, 1, 2, 4, 8};

    load_case(case_name);
    bring_up(32'h1);
    bus_keeps_running = 1'b1;
    foreach (offsets[i]) begin
      reg_write(NORM_FLOOR, 32'h0000_1000 + i);
      @(posedge clk_ahb);
      #1.0;
      rst_ahb_n = 1'b0;
      fork
        begin
          repeat (8)
            @(posedge clk_ahb);
          #1.0;
          rst_ahb_n = 1'b1;
        end
        begin
          repeat (8 + offsets[i] - 1)
            @(posedge clk_ahb);
          ahb_now = 1'b1;
          ahb_single(1'b1, NORM_FLOOR, 32'h0000_2000 + i, 3'd2, data, error);
          if (offsets[i] <= 1 && !error)
            fail($sformatf("write taken %0d cycles from the bus reset release answered OKAY", offsets[i]));
          if (offsets[i] >= 4 && error)
            fail($sformatf("write taken %0d cycles after the bus reset release answered ERROR", offsets[i]));
        end
      join
      $display("write taken %0d cycles from the bus reset release: %s", offsets[i], error ? "ERROR" : "OKAY");
      reg_read(NORM_FLOOR, data);
      if (data != (error ? 32'h0000_1000 + i : 32'h0000_2000 + i))
        fail($sformatf("write at offset %0d answered %s but NORM_FLOOR is 0x%08x", offsets[i],
                       error ? "ERROR" : "OKAY", data));
    end
    bus_keeps_running = 1'b0;
    reg_write(NORM_FLOOR, case_norm_floor);
    wait_vector(last_case_k);
  endtask

  // All three resets together from a random state, then a clean run.
  task automatic run_rst_all();
    logic [31:0] data;
    bit          error;
    int          start_k = 3 + random_below(20);

    load_case(case_name);
    bring_up(32'h1);
    ready_mode = 1;
    wait_vector(start_k);
    #(real'(random_below(3000)));
    if (random_below(2) == 1)
      fork
        bus_read(STATUS, data, error);
      join_none
    #(real'(random_below(100)));
    adc_live = 1'b0;
    ahb_cut = 1'b1;
    rst_core_n = 1'b0;
    #(real'(random_below(20)));
    rst_link_n = 1'b0;
    #(real'(random_below(20)));
    rst_ahb_n = 1'b0;
    fork
      begin
        repeat (32 + random_below(8))
          @(posedge clk_core);
        #1.0;
        rst_core_n = 1'b1;
        start_sequence(core_edge + 3, 1'b1);
      end
      begin
        repeat (16 + random_below(4))
          @(posedge clk_link);
        #1.0;
        rst_link_n = 1'b1;
        gap_allowed = 1'b1;
      end
      begin
        repeat (8 + random_below(4))
          @(posedge clk_ahb);
        #1.0;
        rst_ahb_n = 1'b1;
      end
    join
    while (ahb_taken)
      @(posedge clk_ahb);
    ahb_cut = 1'b0;
    ready_mode = 0;
    repeat (4)
      @(posedge clk_ahb);
    wait_core_ready();
    check_reset_values();
    wait_vector(1);
    program_case(32'h1);
    adc_live = 1'b1;
    pulse_sync(3);
    ready_mode = 1;
    wait_vector(last_case_k);
  endtask

  // Scan shift after functional samples, then the return to the functional mode of the integration notes, section
  // "Modes": both pins fall in a clk_core low phase, and within 80 ns the three resets are asserted in a random
  // order and held for their minimum lengths. The state that the shift leaves must not trip the design's own
  // assertions in the functional cycles before the core reset clears it.
  task automatic run_scan_return();
    int  start_k = 16 + random_below(8);
    real offsets [3];

    load_case(case_name);
    bring_up(32'h1);
    ready_mode = 1;
    wait_vector(start_k);

    // The shift is whole clk_q periods and ends in the clk_core low phase before a clk_q edge, so that the first
    // clk_h edge after it is a clk_q edge and meets the phase that the shift left.
    adc_live = 1'b0;
    link_ignored = 1'b1;
    do
      @(negedge clk_core);
    while ((core_edge - (origin_next - 16)) % 4 != 3);
    #1.0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2000) begin
      @(posedge clk_core);
      #1.0;
      scan_in = 8'(random_below(256));
    end

    // return to the functional mode
    foreach (offsets[i])
      offsets[i] = real'(random_below(801)) / 10.0;
    @(negedge clk_core);
    #1.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    fork
      begin
        #(offsets[0]);
        rst_core_n = 1'b0;
        repeat (32)
          @(posedge clk_core);
        #1.0;
        rst_core_n = 1'b1;
        start_sequence(core_edge + 3, 1'b1);
      end
      begin
        #(offsets[1]);
        rst_link_n = 1'b0;
        link_ignored = 1'b0;
        repeat (16)
          @(posedge clk_link);
        #1.0;
        rst_link_n = 1'b1;
        gap_allowed = 1'b1;
      end
      begin
        #(offsets[2]);
        rst_ahb_n = 1'b0;
        repeat (8)
          @(posedge clk_ahb);
        #1.0;
        rst_ahb_n = 1'b1;
      end
    join
    $display("scan shift after vector %0d, core, link and bus resets %0.1f, %0.1f and %0.1f ns after its end",
             start_k, offsets[0], offsets[1], offsets[2]);

    // functional again
    ready_mode = 0;
    wait_core_ready();
    check_reset_values();
    wait_vector(1);
    program_case(32'h1);
    adc_live = 1'b1;
    pulse_sync(3);
    ready_mode = 1;
    wait_vector(last_case_k);
  endtask

  // MAIN
  // The resets fall just after time 0, so that every asynchronous reset sees an edge.
  initial begin
    real limit_us;

    #0.5;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_ahb_n = 1'b0;

    $timeformat(-9, 1, " ns", 12);
    case (test_name)
      "workload", "overflow", "sync", "covariance": case_name = "workload";
      "deadcoil": case_name = "deadcoil";
      default: case_name = "short";
    endcase
    limit_us = (case_name == "short") ? 900.0 : (test_name == "covariance") ? 2500.0 : 1500.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload", "deadcoil": run_workload();
      "sync": run_sync();
      "covariance": run_covariance();
      "overflow": run_overflow();
      "ahb": run_ahb();
      "rst_core": run_rst_core();
      "rst_link": run_rst_link();
      "rst_ahb": run_rst_ahb();
      "rst_all": run_rst_all();
      "early": run_early();
      "scan_return": run_scan_return();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
