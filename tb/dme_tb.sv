`timescale 1ns/1ps

module dme_tb;

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h08;
  localparam logic [7:0] ADDRESS_POSITIONS = 8'h0C;
  localparam logic [7:0] ADDRESS_WINDOW_SIZE = 8'h10;
  localparam logic [7:0] ADDRESS_MIN_MATCH = 8'h14;
  localparam logic [7:0] ADDRESS_COPY_WEIGHT = 8'h18;
  localparam logic [7:0] ADDRESS_RUN_WEIGHT = 8'h1C;
  localparam logic [7:0] ADDRESS_LAZY_MARGIN = 8'h20;
  localparam logic [7:0] ADDRESS_COUNTER_CLEAR = 8'h3C;
  localparam logic [7:0] ADDRESS_COUNTERS = 8'h40;
  localparam int COUNTERS = 12;
  localparam logic [31:0] ID_VALUE = 32'h444D_4501;

  // COUNTER INDICES
  localparam int BYTES_IN = 0;
  localparam int BYTES_OUT = 1;
  localparam int REF_DROPPED_BYTES = 2;
  localparam int TGT_DROPPED_BYTES = 3;
  localparam int LOOKUPS_DROPPED = 4;
  localparam int CANDIDATES_DROPPED = 5;
  localparam int HOLDS = 6;
  localparam int ADD_COUNT = 7;
  localparam int COPY_COUNT = 8;
  localparam int RUN_COUNT = 9;
  localparam int TARGETS_DONE = 10;
  localparam int REFERENCES_LOADED = 11;

  // ERROR AND STATUS BITS
  localparam logic [31:0] PARTIAL_BEAT = 32'h1;
  localparam logic [31:0] REF_OVERSIZE = 32'h2;
  localparam logic [31:0] TGT_OVERSIZE = 32'h4;
  localparam logic [31:0] NO_REFERENCE = 32'h8;
  localparam logic [31:0] STATUS_REF_LOADED = 32'h1;
  localparam logic [31:0] STATUS_LOADING = 32'h2;
  localparam logic [31:0] STATUS_ENCODING = 32'h4;
  localparam logic [31:0] STATUS_OUTPUT_PENDING = 32'h8;

  // SETTING DEFAULTS
  localparam logic [31:0] DEFAULT_WINDOW_SIZE = 32'd32768;
  localparam logic [31:0] DEFAULT_MIN_MATCH = 32'd4;
  localparam logic [31:0] DEFAULT_COPY_WEIGHT = 32'd3;
  localparam logic [31:0] DEFAULT_RUN_WEIGHT = 32'd2;
  localparam logic [31:0] DEFAULT_LAZY_MARGIN = 32'd1;

  // SIZES
  localparam int POSITIONS = dme_pkg::POSITIONS;
  localparam int TARGET_BYTES = 8192;
  localparam int REFERENCE_BYTES = 32768;
  localparam int INPUT_LIMIT = 49152;
  localparam int OUTPUT_LIMIT = 49152;
  localparam int REGISTER_LIMIT = 255;
  localparam int TARGET_LIMIT = 1024;
  localparam int PACKET_LIMIT = 40000;
  localparam int ENCODED_LIMIT = 9000;
  localparam int FIFO_WORDS = 256;
  localparam int FLOP_WORDS = 4;
  localparam int END_MARKERS = 16;

  // BENCH TIMING
  localparam real RESET_NS = 40.0;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real POLL_NS = 0.31;
  localparam real ACK_TIMEOUT_NS = 5000.0;
  localparam real IGNORED_TIMEOUT_NS = 400.0;
  localparam real RACE_HOLD_NS = 400.0;
  localparam int STALL_CYCLES = 20000;
  localparam int PAUSE_LIMIT = 6000;
  localparam int FILL_HOLD_CYCLES = 1500;
  localparam int ERROR_LIMIT = 10;

  // READY MODES
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;
  localparam int READY_STRETCH = 3;
  localparam int READY_LOW = 4;

  // RANDOM STREAMS
  localparam int RANDOM_INPUT = 0;
  localparam int RANDOM_OUTPUT = 1;
  localparam int RANDOM_PORT = 2;
  localparam int RANDOM_RESET = 3;

  // RESET DOMAINS
  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_REGISTER = 1;
  localparam int DOMAIN_BOTH = 2;

  // PORTS
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic [63:0] s_axis_tdata;
  logic [7:0] s_axis_tkeep;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  dme dut (
    .core_clk (core_clk),
    .reg_clk (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n (reg_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .reg_req (reg_req),
    .reg_we (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // RUN STATE
  string test_name;
  string test_list;
  string case_root;
  string case_name;
  int seed;
  real core_period;
  real reg_phase;
  bit clocks_running;
  longint unsigned cycle;
  int error_count;
  event core_sample;
  event reg_sample;

  // CASE STORAGE
  logic [127:0] input_words [0:INPUT_LIMIT];
  logic [127:0] output_words [0:OUTPUT_LIMIT];
  logic [39:0] setting_words [0:REGISTER_LIMIT];
  logic [39:0] expect_words [0:REGISTER_LIMIT];
  int input_count;
  int output_count;
  int setting_count;
  int expect_count;

  // STREAM STATE
  bit checking;
  bit abort_input;
  bit input_done;
  int input_accepted;
  int output_index;
  int targets_out;
  int gap_percent;
  int ready_mode;
  longint unsigned progress_cycle;
  longint unsigned output_cycle [0:OUTPUT_LIMIT];
  longint unsigned last_beat_cycle [0:TARGET_LIMIT];
  longint unsigned first_target_cycle;
  bit first_target_seen;
  bit output_waiting;
  int input_first;
  bit free_output;
  int pause_beat;
  int pause_output;
  logic [127:0] seen_words [0:OUTPUT_LIMIT];
  logic [63:0] waiting_data;
  logic [7:0] waiting_keep;
  logic waiting_last;

  // PORT AND RESET STATE
  bit reset_applied;
  bit port_idle;
  int register_reset_epoch;
  int ignored_accesses;
  real core_reset_time;
  real core_release_time;
  real register_reset_time;
  logic [31:0] last_read_data;

  // BENCH-SIDE EXPECTATIONS FOR GENERATED TRAFFIC
  logic [31:0] model_counter [0:COUNTERS-1];
  logic [31:0] model_errors;
  bit model_ref_loaded;
  int model_window;
  logic [7:0] packet_bytes [0:PACKET_LIMIT];
  logic [7:0] encoded_bytes [0:ENCODED_LIMIT];

  int unsigned random_state [0:3];

  // RANDOM NUMBERS
  function automatic int unsigned random_next(int stream);
    int unsigned value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    int unsigned span;
    span = unsigned'(high - low + 1);
    return low + int'(random_next(stream) % span);
  endfunction

  function automatic real random_ns(int stream, real low, real high);
    return low + (high - low) * real'(random_next(stream) % 1000) / 1000.0;
  endfunction

  // VERDICT
  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0.1f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
    error_count = error_count + 1;
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  // CLOCKS
  // Each core cycle has a sample point a tenth of a period before the rising edge and a drive
  // point a fifth after it. Outputs are judged at the sample point and inputs change at the drive
  // point, so no check depends on the order of events at an edge.
  initial begin : core_clock
    core_clk = 1'b0;
    #(0.01);
    wait (clocks_running);
    forever begin
      #(core_period * 0.4);
      cycle = cycle + 1;
      ->core_sample;
      #(core_period * 0.1);
      core_clk = 1'b1;
      #(core_period * 0.5);
      core_clk = 1'b0;
    end
  end

  initial begin : register_clock
    reg_clk = 1'b0;
    #(0.01);
    wait (clocks_running);
    #(reg_phase);
    forever begin
      #(REG_PERIOD_NS * 0.4);
      ->reg_sample;
      #(REG_PERIOD_NS * 0.1);
      reg_clk = 1'b1;
      #(REG_PERIOD_NS * 0.5);
      reg_clk = 1'b0;
    end
  end

  task automatic core_step();
    @(posedge core_clk);
    #(core_period * 0.2);
  endtask

  task automatic core_steps(input int count);
    repeat (count) core_step();
  endtask

  // Resets are asserted between a quarter and most of a cycle after an edge, after the inputs
  // have changed and before the next sample point.
  task automatic core_align();
    core_step();
    #(core_period * random_ns(RANDOM_RESET, 0.05, 0.6));
  endtask

  // WATCHDOG
  longint unsigned watchdog_cycles;

  initial begin : watchdog
    #(0.01);
    wait (clocks_running);
    forever begin
      @(core_sample);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %0d core cycles passed (case %s, input beat %0d of %0d, output beat %0d of %0d)",
                       cycle, case_name, input_accepted, input_count, output_index, output_count));
        finish_run();
      end
    end
  end

  // RESET CHECKS
  // A reset that falls in the very time step of a sample point is judged at the next one.
  always @(core_sample) begin
    if (core_rst_n === 1'b0 && $realtime > core_reset_time) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not low at an edge while core_rst_n is low");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low at an edge while core_rst_n is low");
    end
  end

  always @(reg_sample) begin
    if (reg_rst_n === 1'b0 && $realtime > register_reset_time && reg_ack !== 1'b0)
      fail("reg_ack is not low while reg_rst_n is low");
    if (reset_applied && port_idle && reg_rst_n === 1'b1 && reg_ack !== 1'b0)
      fail("reg_ack is high with no request");
  end

  // OUTPUT MONITOR
  task automatic check_output_beat();
    logic [127:0] expected;
    bit mismatch;
    progress_cycle = cycle;
    if (free_output) begin
      seen_words[output_index] = {55'd0, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
      if (m_axis_tlast === 1'b1)
        targets_out = targets_out + 1;
      output_index = output_index + 1;
      return;
    end
    if (output_index >= output_count) begin
      fail($sformatf("case %s: beat %0d beyond the %0d expected beats: tdata %h tkeep %h tlast %b",
                     case_name, output_index, output_count, m_axis_tdata, m_axis_tkeep, m_axis_tlast));
      output_index = output_index + 1;
      return;
    end
    expected = output_words[output_index + 1];
    mismatch = (m_axis_tkeep !== expected[71:64]) || (m_axis_tlast !== expected[72]) ||
               (m_axis_tdata !== expected[63:0]);
    if (mismatch)
      fail($sformatf("case %s, output beat %0d (target %0d): expected tdata %h tkeep %h tlast %b, got tdata %h tkeep %h tlast %b",
                     case_name, output_index, targets_out, expected[63:0], expected[71:64], expected[72],
                     m_axis_tdata, m_axis_tkeep, m_axis_tlast));
    output_cycle[output_index] = cycle;
    seen_words[output_index] = {55'd0, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    if (expected[72]) begin
      if (targets_out < TARGET_LIMIT)
        last_beat_cycle[targets_out] = cycle;
      targets_out = targets_out + 1;
    end
    output_index = output_index + 1;
  endtask

  always @(core_sample) begin
    if (core_rst_n !== 1'b1) begin
      output_waiting = 1'b0;
    end else begin
      if (output_waiting && reset_applied) begin
        if (m_axis_tvalid !== 1'b1)
          fail($sformatf("case %s, output beat %0d: m_axis_tvalid fell before the beat was taken", case_name, output_index));
        else if (m_axis_tdata !== waiting_data || m_axis_tkeep !== waiting_keep || m_axis_tlast !== waiting_last)
          fail($sformatf("case %s, output beat %0d: the beat changed while m_axis_tready was low", case_name, output_index));
      end
      if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        check_output_beat();
      output_waiting = (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);
      waiting_data = m_axis_tdata;
      waiting_keep = m_axis_tkeep;
      waiting_last = m_axis_tlast;
    end
  end

  // OUTPUT READY
  initial begin : ready_driver
    int remaining;
    bit level;
    remaining = 0;
    level = 1'b0;
    m_axis_tready = 1'b0;
    #(0.01);
    wait (clocks_running);
    forever begin
      core_step();
      case (ready_mode)
        READY_ALWAYS: level = 1'b1;
        READY_LOW: level = 1'b0;
        default: begin
          if (remaining <= 0) begin
            level = !level;
            case (ready_mode)
              READY_RANDOM: remaining = level ? random_range(RANDOM_OUTPUT, 1, 24) : random_range(RANDOM_OUTPUT, 1, 30);
              READY_HELD: remaining = level ? random_range(RANDOM_OUTPUT, 1, 40) : random_range(RANDOM_OUTPUT, 400, 1500);
              default: remaining = level ? random_range(RANDOM_OUTPUT, 40, 160) : random_range(RANDOM_OUTPUT, 600, 900);
            endcase
          end
          remaining = remaining - 1;
        end
      endcase
      m_axis_tready = level;
    end
  end

  // INPUT DRIVER
  bit input_go;

  initial begin : input_driver
    #(0.01);
    forever begin
      wait (input_go);
      drive_input();
      input_go = 1'b0;
    end
  end

  task automatic drive_input();
    logic [127:0] word;
    int idle;
    bit accepted;
    bit packet_start;
    packet_start = 1'b1;
    core_step();
    for (int index = input_first; index <= input_count; index++) begin
      word = input_words[index];
      idle = int'(word[81:74]);
      if (index == pause_beat)
        wait_for_pause_output(index);
      if (gap_percent > 0 && random_range(RANDOM_INPUT, 0, 99) < gap_percent)
        idle = idle + random_range(RANDOM_INPUT, 1, 12);
      if (idle > 0) begin
        s_axis_tvalid = 1'b0;
        core_steps(idle);
      end
      if (abort_input)
        break;
      s_axis_tdata = word[63:0];
      s_axis_tkeep = word[71:64];
      s_axis_tlast = word[72];
      s_axis_tuser = word[73];
      s_axis_tvalid = 1'b1;
      accepted = 1'b0;
      while (!accepted && !abort_input) begin
        @(core_sample);
        accepted = (s_axis_tready === 1'b1);
        core_step();
      end
      if (!accepted)
        break;
      input_accepted = index;
      progress_cycle = cycle;
      if (packet_start && word[73] && !first_target_seen) begin
        first_target_seen = 1'b1;
        first_target_cycle = cycle;
      end
      packet_start = word[72];
    end
    s_axis_tvalid = 1'b0;
    input_done = 1'b1;
  endtask

  // The input holds back one beat until the output has reached a given beat.
  task automatic wait_for_pause_output(input int index);
    int waited;
    s_axis_tvalid = 1'b0;
    waited = 0;
    while (output_index < pause_output && !abort_input) begin
      core_step();
      waited = waited + 1;
      if (waited > PAUSE_LIMIT) begin
        fail($sformatf("case %s: output beat %0d not reached in %0d cycles while input beat %0d waited (output at beat %0d)",
                       case_name, pause_output, PAUSE_LIMIT, index, output_index));
        break;
      end
    end
  endtask

  // CASE FILES
  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    case_name = name;
    input_words[0] = '1;
    output_words[0] = '1;
    setting_words[0] = '1;
    expect_words[0] = '1;
    $readmemh({folder, "/in.hex"}, input_words);
    $readmemh({folder, "/out.hex"}, output_words);
    $readmemh({folder, "/regs.hex"}, setting_words);
    $readmemh({folder, "/expect.hex"}, expect_words);
    if (input_words[0] > INPUT_LIMIT || output_words[0] > OUTPUT_LIMIT ||
        setting_words[0] > REGISTER_LIMIT || expect_words[0] > REGISTER_LIMIT || input_words[0] == 0) begin
      fail($sformatf("case %s: missing or oversized vector files in %s", name, folder));
      finish_run();
    end
    input_count = int'(input_words[0]);
    output_count = int'(output_words[0]);
    setting_count = int'(setting_words[0]);
    expect_count = int'(expect_words[0]);
    $display("case %s: %0d input beats, %0d output beats, %0d settings, %0d expected registers",
             name, input_count, output_count, setting_count, expect_count);
  endtask

  // REGISTER PORT MASTER
  // The master is timed on its own, with random steps of a fraction of a nanosecond, so its
  // request and release land anywhere in either clock's cycle. An access is lost when a reg_clk
  // reset touches it; the request is then held until the reset has ended and released, and
  // reg_ack must stay low all that time. With tolerate_ignore the access may also go
  // unanswered (an access that starts as the front end leaves its own reset).
  bit port_go;
  bit port_write_request;
  logic [7:0] port_address;
  logic [31:0] port_data;
  bit port_tolerate;
  logic [31:0] port_result;
  bit port_lost;
  real port_hold_ns;
  bit port_acked;
  logic [31:0] port_ack_data;
  real ack_rise_time;

  always @(posedge reg_ack)
    ack_rise_time = $realtime;

  initial begin : register_master
    #(0.01);
    forever begin
      wait (port_go);
      serve_access(port_write_request, port_address, port_data, port_result, port_lost, port_tolerate);
      port_go = 1'b0;
    end
  end

  task automatic serve_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit lost, input bit tolerate_ignore);
    int epoch;
    bit in_reset;
    bit ignored;
    real waited;
    real hold;
    logic [31:0] first_data;
    epoch = register_reset_epoch;
    in_reset = (reg_rst_n !== 1'b1);
    port_acked = 1'b0;
    lost = 1'b0;
    ignored = 1'b0;
    read_data = '0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : random_next(RANDOM_PORT);
    #(random_ns(RANDOM_PORT, 0.2, 4.0));
    port_idle = 1'b0;
    reg_req = 1'b1;

    // request phase
    waited = 0.0;
    while (reg_ack !== 1'b1) begin
      #(POLL_NS);
      waited = waited + POLL_NS;
      if (register_reset_epoch != epoch || in_reset) begin
        lost = 1'b1;
        break;
      end
      if (tolerate_ignore && waited > IGNORED_TIMEOUT_NS) begin
        ignored = 1'b1;
        lost = 1'b1;
        break;
      end
      if (waited > ACK_TIMEOUT_NS) begin
        fail($sformatf("reg_ack did not rise for the %s of address %02h", write ? "write" : "read", address));
        lost = 1'b1;
        break;
      end
    end

    // acknowledge phase
    if (!lost) begin
      #(POLL_NS * 0.5);
      first_data = reg_rdata;
      if (write && first_data !== last_read_data)
        fail($sformatf("reg_rdata %h after a write to %02h, the last read gave %h", first_data, address, last_read_data));
      if (!write)
        last_read_data = first_data;
      port_acked = 1'b1;
      port_ack_data = first_data;
      hold = random_ns(RANDOM_PORT, 0.3, 6.0) + port_hold_ns;
      waited = 0.0;
      while (waited < hold) begin
        #(POLL_NS);
        waited = waited + POLL_NS;
        if (register_reset_epoch != epoch) begin
          lost = 1'b1;
          break;
        end
        if (reg_ack !== 1'b1) begin
          fail($sformatf("reg_ack fell while reg_req was high (address %02h)", address));
          break;
        end
      end
      read_data = reg_rdata;
      if (!lost && !write && read_data !== first_data)
        fail($sformatf("reg_rdata changed while reg_ack was high (address %02h: %h then %h)", address, first_data, read_data));
      reg_req = 1'b0;
    end

    // release phase
    if (!lost) begin
      waited = 0.0;
      while (reg_ack !== 1'b0) begin
        #(POLL_NS);
        waited = waited + POLL_NS;
        if (register_reset_epoch != epoch) begin
          lost = 1'b1;
          break;
        end
        if (waited > ACK_TIMEOUT_NS) begin
          fail($sformatf("reg_ack did not fall after reg_req fell (address %02h)", address));
          break;
        end
      end
    end

    // recovery of a lost access
    if (lost) begin
      while (reg_rst_n !== 1'b1)
        #(POLL_NS);
      waited = 0.0;
      while (waited < 60.0 && !ignored) begin
        #(POLL_NS);
        waited = waited + POLL_NS;
        if (reg_ack === 1'b1 && reg_req === 1'b1) begin
          fail($sformatf("reg_ack rose for a request held across a reg_clk reset (address %02h)", address));
          break;
        end
      end
      reg_req = 1'b0;
      waited = 0.0;
      while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT_NS) begin
        #(POLL_NS);
        waited = waited + POLL_NS;
      end
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack stayed high after a lost access (address %02h)", address));
      #(20.0);
      if (ignored)
        ignored_accesses = ignored_accesses + 1;
    end

    reg_we = random_next(RANDOM_PORT) % 2;
    reg_addr = random_next(RANDOM_PORT);
    reg_wdata = random_next(RANDOM_PORT);
    port_idle = 1'b1;
    #(random_ns(RANDOM_PORT, 0.2, 3.0));
  endtask

  task automatic port_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit lost, input bit tolerate_ignore);
    port_write_request = write;
    port_address = address;
    port_data = data;
    port_tolerate = tolerate_ignore;
    port_go = 1'b1;
    wait (!port_go);
    read_data = port_result;
    lost = port_lost;
  endtask

  task automatic port_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit lost;
    port_access(1'b1, address, data, unused, lost, 1'b0);
    if (lost)
      fail($sformatf("write of %h to address %02h was lost with no reg_clk reset", data, address));
  endtask

  task automatic port_read(input logic [7:0] address, output logic [31:0] data);
    bit lost;
    port_access(1'b0, address, '0, data, lost, 1'b0);
    if (lost)
      fail($sformatf("read of address %02h was lost with no reg_clk reset", address));
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    port_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h expected %h, got %h", label, address, expected, value));
  endtask

  task automatic check_register_masked(input logic [7:0] address, input logic [31:0] expected,
                                       input logic [31:0] mask, input string label);
    logic [31:0] value;
    port_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h expected %h under mask %h, got %h", label, address, expected, mask, value));
  endtask

  // RESETS
  task automatic pulse_reset(input bit core, input bit register, input real length);
    reset_applied = 1'b1;
    if (core) begin
      checking = 1'b0;
      abort_input = 1'b1;
      core_reset_time = $realtime;
      core_rst_n = 1'b0;
    end
    if (register) begin
      register_reset_time = $realtime;
      reg_rst_n = 1'b0;
      last_read_data = '0;
      register_reset_epoch = register_reset_epoch + 1;
    end
    #(length);
    if (core) begin
      core_rst_n = 1'b1;
      core_release_time = $realtime;
    end
    if (register) begin
      reg_rst_n = 1'b1;
      register_reset_epoch = register_reset_epoch + 1;
    end
  endtask

  task automatic clear_model();
    for (int index = 0; index < COUNTERS; index++)
      model_counter[index] = '0;
    model_errors = '0;
    model_ref_loaded = 1'b0;
    model_window = REFERENCE_BYTES;
  endtask

  task automatic start_run();
    core_align();
    pulse_reset(1'b1, 1'b1, RESET_NS);
    clear_model();
    core_steps(8);
    #(random_ns(RANDOM_PORT, 0.0, 9.0));
  endtask

  // STREAMING
  task automatic begin_stream();
    input_first = 1;
    output_index = 0;
    targets_out = 0;
    input_accepted = 0;
    first_target_seen = 1'b0;
    abort_input = 1'b0;
    input_done = 1'b0;
    progress_cycle = cycle;
    checking = 1'b1;
    input_go = 1'b1;
  endtask

  task automatic wait_for_output();
    while (output_index < output_count || !input_done) begin
      @(core_sample);
      if (cycle - progress_cycle > STALL_CYCLES) begin
        fail($sformatf("case %s: no progress for %0d cycles at input beat %0d of %0d, output beat %0d of %0d (s_axis_tready %b, m_axis_tvalid %b)",
                       case_name, STALL_CYCLES, input_accepted, input_count, output_index, output_count,
                       s_axis_tready, m_axis_tvalid));
        finish_run();
      end
    end
    core_steps(40);
    if (output_index != output_count)
      fail($sformatf("case %s: %0d output beats seen against %0d expected", case_name, output_index, output_count));
  endtask

  task automatic wait_for_beats(input int count);
    while (output_index < count) begin
      @(core_sample);
      if (cycle - progress_cycle > STALL_CYCLES) begin
        fail($sformatf("case %s: no progress for %0d cycles at output beat %0d", case_name, STALL_CYCLES, output_index));
        finish_run();
      end
    end
  endtask

  task automatic stop_stream();
    abort_input = 1'b1;
    checking = 1'b0;
    while (!input_done)
      core_step();
  endtask

  task automatic apply_settings();
    for (int index = 1; index <= setting_count; index++)
      port_write(setting_words[index][39:32], setting_words[index][31:0]);
  endtask

  task automatic check_expected_registers();
    for (int index = 1; index <= expect_count; index++)
      check_register(expect_words[index][39:32], expect_words[index][31:0], $sformatf("case %s", case_name));
  endtask

  function automatic int target_beats(input int targets);
    int seen;
    seen = 0;
    for (int index = 1; index <= output_count; index++) begin
      if (output_words[index][72])
        seen = seen + 1;
      if (seen == targets)
        return index;
    end
    return output_count;
  endfunction

  task automatic play_case(input string name);
    load_case(name);
    apply_settings();
    begin_stream();
    wait_for_output();
    check_expected_registers();
    check_decoded();
  endtask

  // DECODER
  // Every output packet seen is replayed against the reference that the input stream loaded
  // and must give back its target, whatever the vector files say.
  logic [7:0] decode_reference [0:REFERENCE_BYTES-1];
  logic [7:0] decode_target [0:TARGET_BYTES-1];

  function automatic int input_beat_bytes(input logic [127:0] word);
    if (!word[72])
      return 8;
    for (int lane = 7; lane >= 0; lane--)
      if (word[64 + lane])
        return lane + 1;
    return 0;
  endfunction

  function automatic int case_window();
    int window;
    window = REFERENCE_BYTES;
    for (int index = 1; index <= setting_count; index++)
      if (setting_words[index][39:32] == ADDRESS_WINDOW_SIZE)
        window = int'(setting_words[index][15:0]);
    return (window < REFERENCE_BYTES) ? window : REFERENCE_BYTES;
  endfunction

  task automatic read_varint(inout int beat, inout int lane, output int value, output bit ended);
    logic [7:0] data;
    value = 0;
    for (int count = 0; count < 5; count++) begin
      next_output_byte(beat, lane, data, ended);
      if (ended)
        return;
      value = (value << 7) | int'(data[6:0]);
      if (!data[7])
        return;
    end
    ended = 1'b1;
  endtask

  task automatic next_output_byte(inout int beat, inout int lane, output logic [7:0] data, output bit ended);
    logic [127:0] word;
    word = seen_words[beat];
    ended = beat >= output_index || !word[64 + lane];
    data = word[8 * lane +: 8];
    if (ended)
      return;
    lane = lane + 1;
    if (lane == 8 || (word[72] && !word[64 + lane])) begin
      lane = 0;
      beat = beat + 1;
    end
  endtask

  task automatic decode_packet(input int number, input int length, input int reference_length, inout int beat);
    int lane;
    int position;
    int size;
    int address;
    logic [7:0] opcode;
    logic [7:0] data;
    bit ended;
    bit done;
    string problem;
    lane = 0;
    position = 0;
    done = 1'b0;
    problem = "";
    while (!done && problem == "") begin
      next_output_byte(beat, lane, opcode, ended);
      if (ended) begin
        problem = "packet ends without END";
        break;
      end
      if (opcode == 8'h00) begin
        done = 1'b1;
        break;
      end
      read_varint(beat, lane, size, ended);
      if (ended || size == 0 || position + size > length) begin
        problem = $sformatf("opcode %02h at target byte %0d has size %0d", opcode, position, size);
        break;
      end
      case (opcode)
        8'h01: begin
          if (size > 64)
            problem = $sformatf("ADD of %0d literals", size);
          for (int index = 0; index < size && problem == ""; index++) begin
            next_output_byte(beat, lane, data, ended);
            if (ended || data !== decode_target[position + index])
              problem = $sformatf("ADD literal at target byte %0d", position + index);
          end
        end
        8'h02: begin
          read_varint(beat, lane, address, ended);
          if (ended || address + size > reference_length)
            problem = $sformatf("COPY of %0d at %0d past the reference of %0d", size, address, reference_length);
          for (int index = 0; index < size && problem == ""; index++)
            if (decode_reference[address + index] !== decode_target[position + index])
              problem = $sformatf("COPY of %0d from %0d differs at target byte %0d", size, address, position + index);
        end
        8'h03: begin
          next_output_byte(beat, lane, data, ended);
          if (ended)
            problem = "RUN without its byte";
          for (int index = 0; index < size && problem == ""; index++)
            if (data !== decode_target[position + index])
              problem = $sformatf("RUN of %0d x %02h differs at target byte %0d", size, data, position + index);
        end
        default: problem = $sformatf("unknown opcode %02h", opcode);
      endcase
      position = position + size;
    end
    if (problem == "" && position != length)
      problem = $sformatf("rebuilds %0d of %0d bytes", position, length);
    if (problem == "" && (lane != 0 || !seen_words[beat - 1][72]))
      problem = "bytes after END";
    if (problem != "")
      fail($sformatf("case %s, target %0d: %s", case_name, number, problem));

    // next packet
    if (lane != 0 || beat == 0 || !seen_words[beat - 1][72]) begin
      while (beat < output_index && !seen_words[beat][72])
        beat = beat + 1;
      beat = beat + 1;
    end
  endtask

  task automatic check_decoded();
    int window;
    int reference_length;
    int kept;
    int number;
    int beat;
    bit in_packet;
    bit is_target;
    logic [127:0] word;
    window = case_window();
    reference_length = 0;
    number = 0;
    beat = 0;
    in_packet = 1'b0;
    is_target = 1'b0;
    kept = 0;
    for (int index = 1; index <= input_count; index++) begin
      word = input_words[index];
      if (!in_packet) begin
        is_target = word[73];
        kept = 0;
        in_packet = 1'b1;
      end
      for (int lane = 0; lane < input_beat_bytes(word); lane++) begin
        if (is_target && kept < TARGET_BYTES)
          decode_target[kept] = word[8 * lane +: 8];
        else if (!is_target && kept < window)
          decode_reference[kept] = word[8 * lane +: 8];
        if (is_target ? kept < TARGET_BYTES : kept < window)
          kept = kept + 1;
      end
      if (word[72]) begin
        in_packet = 1'b0;
        if (!is_target) begin
          reference_length = kept;
        end else begin
          decode_packet(number, kept, reference_length, beat);
          number = number + 1;
        end
      end
    end
    if (beat != output_index)
      fail($sformatf("case %s: %0d targets decoded from %0d of %0d output beats", case_name, number, beat, output_index));
  endtask

  // GENERATED TRAFFIC
  // Generated targets use bytes 80..FF with no two neighbours equal and references use bytes
  // 00..7F, so no compare ever matches and a target encodes as ADD instructions alone. This
  // gives exact expectations for the traffic that resets and register tests need.
  function automatic logic [31:0] hash_at(int position);
    logic [31:0] word;
    logic [31:0] product;
    word = {packet_bytes[position + 3], packet_bytes[position + 2], packet_bytes[position + 1], packet_bytes[position]};
    product = word * 32'h9E37_79B1;
    return {20'd0, product[31:20]};
  endfunction

  function automatic int lookup_drops(int length);
    bit granted [0:7];
    logic [7:0] bound_row [0:7];
    logic [11:0] hash;
    int drops;
    int position;
    drops = 0;
    for (int base = 0; base < length; base += POSITIONS) begin
      for (int bank = 0; bank < 8; bank++)
        granted[bank] = 1'b0;
      for (int lane = 0; lane < POSITIONS; lane++) begin
        position = base + lane;
        if (position + 4 <= length) begin
          hash = hash_at(position);
          if (!granted[hash[2:0]]) begin
            granted[hash[2:0]] = 1'b1;
            bound_row[hash[2:0]] = hash[10:3];
          end else if (bound_row[hash[2:0]] != hash[10:3]) begin
            drops = drops + 1;
          end
        end
      end
    end
    return drops;
  endfunction

  task automatic begin_generated();
    input_count = 0;
    output_count = 0;
    setting_count = 0;
    expect_count = 0;
    case_name = "generated";
  endtask

  task automatic append_packet(input bit target, input int length, input int salt,
                               input int partial_beat, input bit sparse_last);
    int unsigned state;
    int beats;
    int count;
    int kept;
    int encoded;
    int chunk;
    logic [6:0] previous;
    logic [7:0] keep;
    logic [63:0] data;

    // content
    state = 32'h1234_5678 ^ (unsigned'(salt) * 32'h9E37_79B9);
    previous = 7'h55;
    for (int index = 0; index < length; index++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      previous = 7'((int'(previous) + 1 + int'(state % 127)) % 128);
      packet_bytes[index] = target ? {1'b1, previous} : {1'b0, previous};
    end

    // input beats
    beats = (length == 0) ? 1 : (length + 7) / 8;
    for (int beat = 0; beat < beats; beat++) begin
      count = (beat == beats - 1) ? length - 8 * beat : 8;
      for (int lane = 0; lane < 8; lane++)
        data[8 * lane +: 8] = (lane < count) ? packet_bytes[8 * beat + lane] : 8'hEE;
      if (beat != beats - 1)
        keep = (beat == partial_beat) ? 8'h0F : 8'hFF;
      else if (count == 0)
        keep = 8'h00;
      else if (sparse_last)
        keep = (8'h01 << (count - 1)) | (8'h15 & ((8'h01 << (count - 1)) - 8'h01));
      else
        keep = 8'((9'h001 << count) - 9'h001);
      input_count = input_count + 1;
      input_words[input_count] = {46'd0, 8'd0, target, beat == beats - 1, keep, data};
    end
    if (partial_beat >= 0 && partial_beat < beats - 1)
      model_errors = model_errors | PARTIAL_BEAT;

    // reference expectations
    if (!target) begin
      kept = (length < model_window) ? length : model_window;
      model_counter[BYTES_IN] += kept;
      model_counter[REF_DROPPED_BYTES] += length - kept;
      model_counter[REFERENCES_LOADED] += 1;
      if (length > REFERENCE_BYTES)
        model_errors = model_errors | REF_OVERSIZE;
      model_ref_loaded = 1'b1;
      return;
    end

    // target expectations
    kept = (length < TARGET_BYTES) ? length : TARGET_BYTES;
    model_counter[BYTES_IN] += kept;
    model_counter[TGT_DROPPED_BYTES] += length - kept;
    model_counter[TARGETS_DONE] += 1;
    if (length > TARGET_BYTES)
      model_errors = model_errors | TGT_OVERSIZE;
    if (model_ref_loaded)
      model_counter[LOOKUPS_DROPPED] += lookup_drops(kept);
    else
      model_errors = model_errors | NO_REFERENCE;
    encoded = 0;
    for (int start = 0; start < kept; start += 64) begin
      chunk = (kept - start < 64) ? kept - start : 64;
      encoded_bytes[encoded] = 8'h01;
      encoded_bytes[encoded + 1] = 8'(chunk);
      encoded = encoded + 2;
      for (int index = 0; index < chunk; index++)
        encoded_bytes[encoded + index] = packet_bytes[start + index];
      encoded = encoded + chunk;
      model_counter[ADD_COUNT] += 1;
    end
    encoded_bytes[encoded] = 8'h00;
    encoded = encoded + 1;
    model_counter[BYTES_OUT] += encoded;

    // output beats
    for (int start = 0; start < encoded; start += 8) begin
      count = (encoded - start < 8) ? encoded - start : 8;
      data = '0;
      for (int lane = 0; lane < count; lane++)
        data[8 * lane +: 8] = encoded_bytes[start + lane];
      keep = 8'((9'h001 << count) - 9'h001);
      output_count = output_count + 1;
      output_words[output_count] = {55'd0, start + 8 >= encoded, keep, data};
    end
  endtask

  task automatic check_model_registers(input logic [31:0] status, input string label);
    check_register(ADDRESS_STATUS, status, label);
    check_register(ADDRESS_ERRORS, model_errors, label);
    for (int index = 0; index < COUNTERS; index++)
      check_register(ADDRESS_COUNTERS + 8'(4 * index), model_counter[index], label);
  endtask

  task automatic play_generated();
    begin_stream();
    wait_for_output();
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint unsigned interval;
    longint unsigned largest;
    logic [31:0] positions;
    int budget;
    ready_mode = READY_ALWAYS;
    start_run();
    play_case("workload");
    if (targets_out < 2)
      fail($sformatf("case workload: %0d targets, two or more are needed for the interval", targets_out));
    largest = 0;
    for (int index = 1; index < targets_out && index < TARGET_LIMIT; index++) begin
      interval = last_beat_cycle[index] - last_beat_cycle[index - 1];
      if (interval > largest)
        largest = interval;
    end
    port_read(ADDRESS_POSITIONS, positions);
    $display("FIGURE target_cycles %0d", largest);
    $display("FIGURE positions %0d", positions);
    $display("FIGURE first_target_latency %0d", last_beat_cycle[0] - first_target_cycle);
    $display("FIGURE target_cycles_at_4_positions %0d", largest * POSITIONS / 4);
    if (positions != POSITIONS)
      fail($sformatf("POSITIONS reads %0d against %0d in the package", positions, POSITIONS));
    budget = 3000 * 4 / POSITIONS;
    if (largest > longint'(budget))
      fail($sformatf("target interval %0d cycles exceeds the budget of %0d cycles at P = %0d", largest, budget, POSITIONS));
  endtask

  // INCOMPRESSIBLE TARGETS
  task automatic measure_output_rate();
    int first_beats;
    int half;
    int bytes;
    int held_at;
    real rate;
    real encoder_rate;
    first_beats = 0;
    for (int index = 1; index <= output_count; index++) begin
      if (output_words[index][72]) begin
        first_beats = index;
        break;
      end
    end
    half = first_beats / 2;
    if (half < 16 || output_count < half + 16) begin
      fail($sformatf("case %s: too short to measure the output rate (%0d beats)", case_name, output_count));
      return;
    end

    // sustained rate with the output ready
    while (output_index < half)
      @(core_sample);
    bytes = 0;
    for (int index = 2; index <= half; index++)
      bytes = bytes + $countones(output_words[index][71:64]);
    rate = real'(bytes) / real'(output_cycle[half - 1] - output_cycle[0]);
    encoder_rate = real'(POSITIONS) * 66.0 / 64.0;
    if (encoder_rate > 8.0)
      encoder_rate = 8.0;
    $display("FIGURE output_bytes_per_cycle %0.2f", rate);
    if (rate < 0.9 * encoder_rate)
      fail($sformatf("case %s: %0.2f output bytes per cycle with the output ready, the encoder gives %0.2f",
                     case_name, rate, encoder_rate));

    // drain of a full output FIFO
    ready_mode = READY_LOW;
    core_steps(FILL_HOLD_CYCLES);
    drain_backlog(FIFO_WORDS + FLOP_WORDS, "the full output FIFO", held_at);
    $display("FIGURE drain_cycles_4_beats %0d", output_cycle[held_at + 3] - output_cycle[held_at] + 1);
  endtask

  // Releases a held output and checks that the next beats leave in consecutive cycles.
  task automatic drain_backlog(input int beats, input string label, output int held_at);
    int run;
    held_at = output_index;
    ready_mode = READY_ALWAYS;
    while (output_index < held_at + beats && output_index < output_count)
      @(core_sample);
    if (output_index < held_at + beats) begin
      fail($sformatf("case %s: %0d beats after back-pressure, %0d needed to drain %s", case_name,
                     output_index - held_at, beats, label));
      return;
    end
    run = 1;
    while (run < beats && output_cycle[held_at + run] == output_cycle[held_at] + longint'(run))
      run = run + 1;
    $display("backlog of %s: %0d beats in consecutive cycles", label, run);
    if (run < beats)
      fail($sformatf("case %s: draining %s, beat %0d of %0d after back-pressure came %0d cycles after the first",
                     case_name, label, run, beats, output_cycle[held_at + run] - output_cycle[held_at]));
  endtask

  task automatic test_incompressible();
    ready_mode = READY_ALWAYS;
    start_run();
    load_case("incompressible");
    apply_settings();
    begin_stream();
    measure_output_rate();
    wait_for_output();
    check_expected_registers();
  endtask

  // REGISTERS
  task automatic check_reset_values(input string label);
    check_register(ADDRESS_ID, ID_VALUE, label);
    check_register(ADDRESS_STATUS, 32'd0, label);
    check_register(ADDRESS_ERRORS, 32'd0, label);
    check_register(ADDRESS_POSITIONS, POSITIONS, label);
    check_register(ADDRESS_WINDOW_SIZE, DEFAULT_WINDOW_SIZE, label);
    check_register(ADDRESS_MIN_MATCH, DEFAULT_MIN_MATCH, label);
    check_register(ADDRESS_COPY_WEIGHT, DEFAULT_COPY_WEIGHT, label);
    check_register(ADDRESS_RUN_WEIGHT, DEFAULT_RUN_WEIGHT, label);
    check_register(ADDRESS_LAZY_MARGIN, DEFAULT_LAZY_MARGIN, label);
    for (int index = 0; index < COUNTERS; index++)
      check_register(ADDRESS_COUNTERS + 8'(4 * index), 32'd0, label);
  endtask

  function automatic bit mapped(logic [7:0] address);
    return address <= ADDRESS_LAZY_MARGIN && address[1:0] == 2'b00 ||
           address == ADDRESS_COUNTER_CLEAR ||
           address >= ADDRESS_COUNTERS && address <= ADDRESS_COUNTERS + 8'(4 * (COUNTERS - 1)) && address[1:0] == 2'b00;
  endfunction

  task automatic check_setting(input logic [7:0] address, input logic [31:0] written, input logic [31:0] expected);
    port_write(address, written);
    check_register(address, expected, $sformatf("read back of %h", written));
  endtask

  task automatic check_unmapped();
    logic [7:0] odd_addresses [0:5];
    odd_addresses = '{8'h01, 8'h0E, 8'h13, 8'h42, 8'h6F, 8'h3D};
    for (int address = 0; address < 256; address += 4)
      if (!mapped(8'(address)))
        check_register(8'(address), 32'd0, "unmapped address");
    foreach (odd_addresses[index])
      check_register(odd_addresses[index], 32'd0, "unaligned address");

    // writes to unmapped and read-only addresses
    port_write(8'h24, 32'hFFFF_FFFF);
    port_write(8'hFC, 32'hFFFF_FFFF);
    port_write(8'h11, 32'hFFFF_FFFF);
    port_write(8'h15, 32'hFFFF_FFFF);
    port_write(ADDRESS_ID, 32'h0);
    port_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    port_write(ADDRESS_POSITIONS, 32'h0);
    for (int index = 0; index < COUNTERS; index++)
      port_write(ADDRESS_COUNTERS + 8'(4 * index), 32'hFFFF_FFFF);
    check_register(8'h24, 32'd0, "unmapped address after a write");
    check_register(8'hFC, 32'd0, "unmapped address after a write");
    check_reset_values("after writes to unmapped and read-only addresses");
  endtask

  task automatic check_settings();
    check_setting(ADDRESS_WINDOW_SIZE, 32'h0000_1234, 32'h0000_1234);
    check_setting(ADDRESS_WINDOW_SIZE, 32'hFFFF_ABCD, 32'h0000_ABCD);
    check_setting(ADDRESS_WINDOW_SIZE, 32'h0000_0000, 32'h0000_0000);
    check_setting(ADDRESS_WINDOW_SIZE, 32'h0000_FFFF, 32'h0000_FFFF);
    check_setting(ADDRESS_MIN_MATCH, 32'd0, 32'd4);
    check_setting(ADDRESS_MIN_MATCH, 32'd3, 32'd4);
    check_setting(ADDRESS_MIN_MATCH, 32'd4, 32'd4);
    check_setting(ADDRESS_MIN_MATCH, 32'd9, 32'd9);
    check_setting(ADDRESS_MIN_MATCH, 32'd16, 32'd16);
    check_setting(ADDRESS_MIN_MATCH, 32'd17, 32'd16);
    check_setting(ADDRESS_MIN_MATCH, 32'd31, 32'd16);
    check_setting(ADDRESS_MIN_MATCH, 32'd10, 32'd10);
    check_setting(ADDRESS_COPY_WEIGHT, 32'hFFFF_FFF5, 32'd5);
    check_setting(ADDRESS_COPY_WEIGHT, 32'd15, 32'd15);
    check_setting(ADDRESS_COPY_WEIGHT, 32'd0, 32'd0);
    check_setting(ADDRESS_RUN_WEIGHT, 32'hFFFF_FFFA, 32'd10);
    check_setting(ADDRESS_RUN_WEIGHT, 32'd0, 32'd0);
    check_setting(ADDRESS_RUN_WEIGHT, 32'd15, 32'd15);
    check_setting(ADDRESS_LAZY_MARGIN, 32'hFFFF_FFF7, 32'd7);
    check_setting(ADDRESS_LAZY_MARGIN, 32'd0, 32'd0);
    check_setting(ADDRESS_LAZY_MARGIN, 32'd15, 32'd15);
    check_register(ADDRESS_WINDOW_SIZE, 32'h0000_FFFF, "settings are independent");
    check_register(ADDRESS_MIN_MATCH, 32'd10, "settings are independent");
    check_register(ADDRESS_COPY_WEIGHT, 32'd0, "settings are independent");
    check_register(ADDRESS_RUN_WEIGHT, 32'd15, "settings are independent");

    // defaults again for the traffic that follows
    port_write(ADDRESS_WINDOW_SIZE, DEFAULT_WINDOW_SIZE);
    port_write(ADDRESS_MIN_MATCH, DEFAULT_MIN_MATCH);
    port_write(ADDRESS_COPY_WEIGHT, DEFAULT_COPY_WEIGHT);
    port_write(ADDRESS_RUN_WEIGHT, DEFAULT_RUN_WEIGHT);
    port_write(ADDRESS_LAZY_MARGIN, DEFAULT_LAZY_MARGIN);
  endtask

  task automatic check_errors_and_counters();
    logic [31:0] status;
    logic [31:0] saved;

    // targets with no reference, a partial beat, a sparse last tkeep and a zero length
    begin_generated();
    append_packet(1'b1, 301, 11, 2, 1'b1);
    append_packet(1'b1, 0, 12, -1, 1'b0);
    append_packet(1'b1, 70, 13, -1, 1'b0);
    play_generated();
    check_model_registers(32'd0, "after targets with no reference");

    // an oversize target held at the output, which also wraps the ring
    begin_generated();
    append_packet(1'b1, TARGET_BYTES + 13, 14, -1, 1'b0);
    ready_mode = READY_LOW;
    begin_stream();
    core_steps(3000);
    check_register(ADDRESS_STATUS, STATUS_ENCODING | STATUS_OUTPUT_PENDING, "output held during a target");
    ready_mode = READY_ALWAYS;
    wait_for_output();
    check_model_registers(32'd0, "after an oversize target");

    // write-one-to-clear
    port_write(ADDRESS_ERRORS, ~model_errors);
    check_register(ADDRESS_ERRORS, model_errors, "ERRORS after writing zeros over its set bits");
    port_write(ADDRESS_ERRORS, PARTIAL_BEAT);
    model_errors = model_errors & ~PARTIAL_BEAT;
    check_register(ADDRESS_ERRORS, model_errors, "ERRORS after clearing PARTIAL_BEAT");
    port_write(ADDRESS_ERRORS, 32'hFFFF_FFFF);
    model_errors = '0;
    check_register(ADDRESS_ERRORS, 32'd0, "ERRORS after clearing every bit");

    // counter clear keeps the settings
    port_write(ADDRESS_LAZY_MARGIN, 32'd6);
    port_write(ADDRESS_COUNTER_CLEAR, random_next(RANDOM_PORT));
    for (int index = 0; index < COUNTERS; index++)
      model_counter[index] = '0;
    check_model_registers(32'd0, "after COUNTER_CLEAR");
    check_register(ADDRESS_LAZY_MARGIN, 32'd6, "LAZY_MARGIN after COUNTER_CLEAR");
    port_write(ADDRESS_LAZY_MARGIN, DEFAULT_LAZY_MARGIN);

    // an error raised after a clearing write is acknowledged stays set
    model_errors = model_errors & ~32'h0000_000F;
    begin_generated();
    append_packet(1'b1, 90, 19, 1, 1'b0);
    write_during_traffic(ADDRESS_ERRORS, 32'h0000_000F);
    check_model_registers(32'd0, "after an error raised while a clearing write was held");

    // counts made after COUNTER_CLEAR is acknowledged are kept
    for (int index = 0; index < COUNTERS; index++)
      model_counter[index] = '0;
    begin_generated();
    append_packet(1'b1, 260, 20, -1, 1'b0);
    write_during_traffic(ADDRESS_COUNTER_CLEAR, random_next(RANDOM_PORT));
    check_model_registers(32'd0, "after traffic while COUNTER_CLEAR was held");

    // a reference under a zero window keeps no bytes
    port_write(ADDRESS_WINDOW_SIZE, 32'd0);
    model_window = 0;
    begin_generated();
    append_packet(1'b0, 200, 15, -1, 1'b0);
    append_packet(1'b1, 500, 16, -1, 1'b0);
    play_generated();
    check_model_registers(STATUS_REF_LOADED, "after a reference under a zero window");

    // an oversize reference, loading seen in STATUS
    port_write(ADDRESS_WINDOW_SIZE, 32'h0000_FFFF);
    model_window = REFERENCE_BYTES;
    begin_generated();
    append_packet(1'b0, REFERENCE_BYTES + 24, 17, -1, 1'b0);
    begin_stream();
    core_steps(1500);
    check_register_masked(ADDRESS_STATUS, STATUS_LOADING, ~STATUS_REF_LOADED, "during a reference load");
    wait_for_output();
    for (int attempt = 0; attempt < 10; attempt++) begin
      port_read(ADDRESS_STATUS, status);
      if ((status & STATUS_LOADING) == 0)
        break;
    end
    check_model_registers(STATUS_REF_LOADED, "after an oversize reference");
    port_read(ADDRESS_WINDOW_SIZE, saved);
    if (saved != 32'h0000_FFFF)
      fail($sformatf("WINDOW_SIZE reads %h after a reference load", saved));
  endtask

  // The core performs a write once, before reg_ack rises. The master keeps reg_req high long after
  // that while the generated traffic runs, so a write that the core repeated for as long as it sees
  // the request would undo the traffic's errors or counts.
  task automatic write_during_traffic(input logic [7:0] address, input logic [31:0] data);
    port_hold_ns = RACE_HOLD_NS;
    fork
      port_write(address, data);
      begin
        wait (reg_ack === 1'b1);
        play_generated();
      end
    join
    port_hold_ns = 0.0;
  endtask

  task automatic test_registers();
    ready_mode = READY_ALWAYS;
    start_run();
    check_reset_values("reset value");
    check_settings();
    check_unmapped();
    check_errors_and_counters();
    core_align();
    pulse_reset(1'b1, 1'b1, RESET_NS);
    clear_model();
    core_steps(8);
    check_reset_values("reset value after traffic");
    play_case("registers");
  endtask

  // RESETS
  logic [31:0] window_value;
  bit sweep_reset_done;

  task automatic handshake_reset(input int domain, input real offset);
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] previous;
    bit lost;
    previous = window_value;
    written = {16'd0, 16'(random_next(RANDOM_RESET))};
    if (written == previous || written == DEFAULT_WINDOW_SIZE)
      written = written ^ 32'h0000_0101;
    sweep_reset_done = 1'b0;
    fork
      begin
        #(offset);
        pulse_reset(domain != DOMAIN_REGISTER, domain != DOMAIN_CORE, RESET_NS);
        sweep_reset_done = 1'b1;
      end
    join_none
    port_access(1'b1, ADDRESS_WINDOW_SIZE, written, value, lost, 1'b0);
    if (lost && domain == DOMAIN_CORE)
      fail($sformatf("write lost at a core reset alone, %0.2f ns into the access", offset));
    while (!sweep_reset_done)
      #(POLL_NS);

    // access in the first cycle after the reset
    port_access(1'b0, ADDRESS_WINDOW_SIZE, '0, value, lost, domain != DOMAIN_CORE);
    if (lost)
      port_read(ADDRESS_WINDOW_SIZE, value);
    if (domain == DOMAIN_REGISTER) begin
      if (value !== written && value !== previous)
        fail($sformatf("reg_clk reset %0.2f ns into a write: WINDOW_SIZE %h, written %h, before %h",
                       offset, value, written, previous));
    end else begin
      if (value !== written && value !== DEFAULT_WINDOW_SIZE)
        fail($sformatf("%s reset %0.2f ns into a write: WINDOW_SIZE %h, written %h, reset value %h",
                       domain == DOMAIN_CORE ? "core_clk" : "double", offset, value, written, DEFAULT_WINDOW_SIZE));
    end

    // the port works normally again
    written = written ^ 32'h0000_5A5A;
    port_write(ADDRESS_WINDOW_SIZE, written);
    check_register(ADDRESS_WINDOW_SIZE, written, "write after a reset during a handshake");
    window_value = written;
  endtask

  task automatic sweep_handshake();
    real start;
    real duration;
    real step;
    int scenarios;
    logic [31:0] value;

    // length of an undisturbed write
    start = $realtime;
    port_write(ADDRESS_WINDOW_SIZE, 32'h0000_0F0F);
    duration = $realtime - start + 10.0;
    window_value = 32'h0000_0F0F;
    $display("register write takes %0.1f ns", duration);

    scenarios = 0;
    for (int domain = DOMAIN_CORE; domain <= DOMAIN_BOTH; domain++) begin
      step = (domain == DOMAIN_CORE) ? core_period : REG_PERIOD_NS * 0.26;
      for (real offset = random_ns(RANDOM_RESET, 0.0, step); offset < duration; offset += step) begin
        handshake_reset(domain, offset);
        scenarios = scenarios + 1;
      end
    end
    $display("%0d resets during register handshakes, %0d accesses after a reg_clk reset went unanswered",
             scenarios, ignored_accesses);

    // a new access during each reset is not acknowledged before the reset ends
    fork
      pulse_reset(1'b1, 1'b0, RESET_NS);
      begin
        #(5.0);
        reg_we = 1'b0;
        reg_addr = ADDRESS_WINDOW_SIZE;
        port_idle = 1'b0;
        reg_req = 1'b1;
        while (core_rst_n !== 1'b1) begin
          #(POLL_NS);
          if (reg_ack === 1'b1) begin
            fail("reg_ack rose for an access made during a core_clk reset");
            break;
          end
        end
        while (reg_ack !== 1'b1)
          #(POLL_NS);
        #(1.0);
        value = reg_rdata;
        reg_req = 1'b0;
        while (reg_ack !== 1'b0)
          #(POLL_NS);
        port_idle = 1'b1;
        if (value !== DEFAULT_WINDOW_SIZE)
          fail($sformatf("WINDOW_SIZE reads %h after a core_clk reset", value));
      end
    join
    window_value = DEFAULT_WINDOW_SIZE;
    fork
      pulse_reset(1'b0, 1'b1, RESET_NS);
      begin
        bit lost;
        #(5.0);
        port_access(1'b1, ADDRESS_WINDOW_SIZE, 32'h0000_7777, value, lost, 1'b1);
        if (!lost)
          fail("an access made during a reg_clk reset was acknowledged");
      end
    join
    check_register(ADDRESS_WINDOW_SIZE, DEFAULT_WINDOW_SIZE, "write made during a reg_clk reset");
  endtask

  // Wait for a cycle whose coming edge accepts on the input (and, when asked, on the output),
  // then reset so that the reset lands in the cycle before that edge.
  task automatic reset_before_accepting_edge(input bit core, input bit register, input bit with_output);
    int tries;
    bit found;
    tries = 0;
    found = 1'b0;
    while (!found && tries < 4000) begin
      core_step();
      #(core_period * 0.1);
      found = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && core_rst_n === 1'b1 &&
              (!with_output || (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1));
      tries = tries + 1;
    end
    if (!found)
      fail($sformatf("case %s: no cycle found that accepts on %s", case_name, with_output ? "both streams" : "the input"));
    pulse_reset(core, register, RESET_NS);
  endtask

  task automatic first_cycle_read(input bit register_reset, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit lost;
    port_access(1'b0, address, '0, value, lost, register_reset);
    if (lost)
      port_read(address, value);
    if (value !== expected)
      fail($sformatf("first access after a reset: register %02h expected %h, got %h", address, expected, value));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit held_request;

    // random start with no reset
    ready_mode = READY_RANDOM;
    held_request = random_next(RANDOM_RESET) % 2;
    reg_req = held_request;
    port_idle = !held_request;
    for (int index = 0; index < 100; index++) begin
      s_axis_tvalid = random_next(RANDOM_INPUT) % 2;
      s_axis_tdata = {random_next(RANDOM_INPUT), random_next(RANDOM_INPUT)};
      s_axis_tkeep = random_next(RANDOM_INPUT);
      s_axis_tlast = random_next(RANDOM_INPUT) % 2;
      s_axis_tuser = random_next(RANDOM_INPUT) % 2;
      core_step();
    end
    s_axis_tvalid = 1'b0;
    core_align();
    pulse_reset(1'b1, 1'b1, RESET_NS);
    clear_model();
    if (held_request) begin
      #(80.0);
      if (reg_ack !== 1'b0)
        fail("reg_ack rose for a request held from before the first reset");
      reg_req = 1'b0;
      #(30.0);
      port_idle = 1'b1;
    end
    ready_mode = READY_ALWAYS;
    first_cycle_read(1'b1, ADDRESS_ID, ID_VALUE);
    check_register(ADDRESS_STATUS, 32'd0, "after the first reset");
    check_register(ADDRESS_POSITIONS, POSITIONS, "after the first reset");

    // resets at each step of a register handshake
    sweep_handshake();

    // core reset in the cycle before an accepting edge, mid-traffic
    load_case("mixed");
    begin_stream();
    wait_for_beats(output_count / 8);
    port_write(ADDRESS_WINDOW_SIZE, 32'h0000_1357);
    reset_before_accepting_edge(1'b1, 1'b0, 1'b0);
    stop_stream();
    clear_model();
    fork
      first_cycle_read(1'b0, ADDRESS_WINDOW_SIZE, DEFAULT_WINDOW_SIZE);
      begin
        begin_generated();
        append_packet(1'b1, 333, 21, -1, 1'b0);
        play_generated();
      end
    join
    check_model_registers(32'd0, "after a core_clk reset in traffic");

    // core reset with the output held, then a new target
    for (int trial = 0; trial < 2; trial++) begin
      begin_generated();
      append_packet(1'b1, 3001 + 997 * trial, 22 + trial, -1, 1'b0);
      ready_mode = READY_LOW;
      begin_stream();
      core_steps(1500 + random_range(RANDOM_RESET, 0, 60));
      core_align();
      pulse_reset(1'b1, 1'b0, RESET_NS);
      stop_stream();
      clear_model();
      ready_mode = READY_ALWAYS;
      begin_generated();
      append_packet(1'b1, 77 + trial, 24 + trial, -1, 1'b0);
      play_generated();
      check_model_registers(32'd0, "after a core_clk reset under back-pressure");
    end

    // both resets in the cycle before an accepting edge on both streams
    load_case("mixed");
    begin_stream();
    wait_for_beats(output_count / 4);
    reset_before_accepting_edge(1'b1, 1'b1, 1'b1);
    stop_stream();
    clear_model();
    load_case("mixed");
    if (setting_count != 0)
      fail("case mixed: the reset test needs a case with no settings");
    fork
      first_cycle_read(1'b1, ADDRESS_ID, ID_VALUE);
      begin_stream();
    join

    // a reg_clk reset during a register access in traffic, then the whole case
    wait_for_beats(output_count / 3);
    fork
      begin
        bit lost;
        port_access(1'b0, ADDRESS_ID, '0, value, lost, 1'b1);
        if (!lost && value !== ID_VALUE)
          fail($sformatf("ID reads %h during a reg_clk reset", value));
      end
      begin
        wait (reg_req === 1'b1);
        #(random_ns(RANDOM_RESET, 1.0, 60.0));
        pulse_reset(1'b0, 1'b1, RESET_NS);
      end
    join
    first_cycle_read(1'b1, ADDRESS_POSITIONS, POSITIONS);
    wait_for_output();
    check_expected_registers();

    // test mode, where each synchronized reset follows its pin
    test_mode = 1'b1;
    core_align();
    pulse_reset(1'b1, 1'b1, RESET_NS);
    clear_model();
    first_cycle_read(1'b1, ADDRESS_ID, ID_VALUE);
    begin_generated();
    append_packet(1'b1, 150, 31, -1, 1'b0);
    play_generated();
    check_model_registers(32'd0, "in test mode");
    core_align();
    pulse_reset(1'b1, 1'b1, RESET_NS);
    test_mode = 1'b0;
  endtask

  // LAZY RULE AGAINST THE FIRST EXTENSION READ
  // The case's own margin gives the model's bytes. With a margin of 1 the same input has no
  // model bytes, so the output is judged by decoding alone.
  task automatic test_deferred_copy();
    ready_mode = READY_ALWAYS;
    start_run();
    play_case("deferred_copy");
    gap_percent = 30;
    ready_mode = READY_RANDOM;
    start_run();
    play_case("deferred_copy");
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    start_run();
    play_decoded("deferred_copy", ADDRESS_LAZY_MARGIN, 32'd1);
  endtask

  function automatic int case_targets();
    int targets;
    bit packet_start;
    targets = 0;
    packet_start = 1'b1;
    for (int index = 1; index <= input_count; index++) begin
      if (packet_start && input_words[index][73])
        targets = targets + 1;
      packet_start = input_words[index][72];
    end
    return targets;
  endfunction

  task automatic play_decoded(input string name, input logic [7:0] address, input logic [31:0] value);
    int targets;
    load_case(name);
    apply_settings();
    port_write(address, value);
    targets = case_targets();
    output_count = OUTPUT_LIMIT;
    free_output = 1'b1;
    begin_stream();
    while (targets_out < targets || !input_done) begin
      @(core_sample);
      if (cycle - progress_cycle > STALL_CYCLES) begin
        fail($sformatf("case %s with register %02h at %h: no progress for %0d cycles, %0d of %0d targets out",
                       name, address, value, STALL_CYCLES, targets_out, targets));
        finish_run();
      end
    end
    core_steps(40);
    free_output = 1'b0;
    if (targets_out != targets)
      fail($sformatf("case %s: %0d packets for %0d targets", name, targets_out, targets));
    check_decoded();
  endtask

  // TARGET BOUNDARY
  // Identical targets must give identical packets, whatever follows them and when.
  task automatic check_repeated_targets();
    int first_beat [0:TARGET_LIMIT];
    int last_beat [0:TARGET_LIMIT];
    int packet_first [0:TARGET_LIMIT];
    int packet_last [0:TARGET_LIMIT];
    int targets;
    int packets;
    int start;
    bit same;
    targets = 0;
    start = 1;
    for (int index = 1; index <= input_count && targets < TARGET_LIMIT; index++)
      if (input_words[index][72]) begin
        if (input_words[start][73]) begin
          first_beat[targets] = start;
          last_beat[targets] = index;
          targets = targets + 1;
        end
        start = index + 1;
      end
    packets = 0;
    start = 0;
    for (int index = 0; index < output_index && packets < TARGET_LIMIT; index++)
      if (seen_words[index][72]) begin
        packet_first[packets] = start;
        packet_last[packets] = index;
        packets = packets + 1;
        start = index + 1;
      end
    for (int later = 1; later < targets && later < packets; later++)
      for (int earlier = 0; earlier < later; earlier++) begin
        same = last_beat[later] - first_beat[later] == last_beat[earlier] - first_beat[earlier];
        for (int index = 0; same && index <= last_beat[later] - first_beat[later]; index++)
          same = input_words[first_beat[later] + index][72:0] == input_words[first_beat[earlier] + index][72:0];
        if (!same)
          continue;
        same = packet_last[later] - packet_first[later] == packet_last[earlier] - packet_first[earlier];
        for (int index = 0; same && index <= packet_last[later] - packet_first[later]; index++)
          same = seen_words[packet_first[later] + index] == seen_words[packet_first[earlier] + index];
        if (!same)
          fail($sformatf("case %s: targets %0d and %0d are identical, their packets are not", case_name, earlier, later));
        break;
      end
  endtask

  // The input holds the third short target behind its first beat until the 8 KB target before it
  // has left, so a drain that waits for the next target's bytes fails here.
  task automatic play_boundary();
    int ends [0:TARGET_LIMIT];
    int packets;
    load_case("target_boundary");
    apply_settings();
    packets = 0;
    for (int index = 1; index <= input_count && packets <= TARGET_LIMIT; index++)
      if (input_words[index][72]) begin
        ends[packets] = index;
        packets = packets + 1;
      end
    if (packets != 8 || ends[6] - ends[5] < 2) begin
      fail($sformatf("case target_boundary: %0d packets, a reference and seven targets expected", packets));
      return;
    end
    pause_beat = ends[5] + 2;
    pause_output = target_beats(5);
    begin_stream();
    wait_for_output();
    pause_beat = 0;
    check_expected_registers();
    check_decoded();
    check_repeated_targets();
  endtask

  task automatic test_target_boundary();
    ready_mode = READY_ALWAYS;
    start_run();
    play_boundary();
    gap_percent = 20;
    ready_mode = READY_RANDOM;
    start_run();
    play_boundary();
  endtask

  // REGISTER RESET IN AN ACCESS
  localparam int SETTINGS = 5;
  logic [7:0] setting_address [0:SETTINGS-1];
  logic [31:0] setting_old [0:SETTINGS-1];

  task automatic load_old_settings();
    setting_address = '{ADDRESS_WINDOW_SIZE, ADDRESS_MIN_MATCH, ADDRESS_COPY_WEIGHT, ADDRESS_RUN_WEIGHT, ADDRESS_LAZY_MARGIN};
    setting_old = '{32'h0000_5A5A, 32'd16, 32'd5, 32'd5, 32'd6};
    for (int index = 0; index < SETTINGS; index++)
      port_write(setting_address[index], setting_old[index]);
  endtask

  // Every setting but the one accessed holds its old value, and that one the old or the new.
  task automatic check_settings_kept(input logic [7:0] address, input logic [31:0] written, input string label);
    logic [31:0] value;
    for (int index = 0; index < SETTINGS; index++) begin
      port_read(setting_address[index], value);
      if (value !== setting_old[index] && !(setting_address[index] == address && value === written))
        fail($sformatf("%s: register %02h reads %h, before %h%s", label, setting_address[index], value,
                       setting_old[index], setting_address[index] == address ? $sformatf(", written %h", written) : ""));
    end
  endtask

  task automatic register_reset_in_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                          input logic [31:0] stored, input int edges, input real before_edge);
    logic [31:0] value;
    logic [31:0] expected;
    bit lost;
    string label;
    label = $sformatf("reg_rst_n %0.1f ns before reg_clk edge %0d of a %s of %02h", before_edge, edges + 1,
                      write ? "write" : "read", address);
    expected = '0;
    for (int index = 0; index < SETTINGS; index++)
      if (setting_address[index] == address)
        expected = setting_old[index];
    fork
      begin
        wait (reg_req === 1'b1);
        repeat (edges) @(posedge reg_clk);
        #(REG_PERIOD_NS - before_edge);
        pulse_reset(1'b0, 1'b1, RESET_NS);
      end
      port_access(write, address, data, value, lost, 1'b0);
    join
    if (!write && port_acked && port_ack_data !== expected)
      fail($sformatf("%s: acknowledged with %h, register holds %h", label, port_ack_data, expected));
    #(30.0);
    check_settings_kept(write ? address : 8'h00, stored, label);

    // retry
    if (write) begin
      port_write(address, data);
      check_register(address, stored, {label, ", retried"});
      port_write(address, expected);
    end else begin
      check_register(address, expected, {label, ", retried"});
    end
  endtask

  task automatic core_reset_in_read(input real offset);
    logic [31:0] value;
    bit lost;
    real start;
    fork
      begin
        wait (reg_req === 1'b1);
        start = $realtime;
        #(offset);
        pulse_reset(1'b1, 1'b0, RESET_NS);
      end
      port_access(1'b0, ADDRESS_WINDOW_SIZE, '0, value, lost, 1'b0);
    join
    // An access that the core completed before the reset may be acknowledged up to the second
    // reg_clk edge after the fall, any other only from the fourth edge after the rise.
    if (lost || !port_acked)
      fail($sformatf("read with core_rst_n %0.2f ns after reg_req was not acknowledged", offset));
    else if (ack_rise_time < core_reset_time + 2.0 * REG_PERIOD_NS) begin
      if (port_ack_data !== setting_old[0])
        fail($sformatf("read acknowledged before or just after core_rst_n fell %0.2f ns after reg_req: %h, register held %h",
                       offset, port_ack_data, setting_old[0]));
    end else if (ack_rise_time < core_release_time + 3.0 * REG_PERIOD_NS) begin
      fail($sformatf("read acknowledged %0.2f ns after core_rst_n fell, %0.2f ns after it rose", ack_rise_time - core_reset_time,
                     ack_rise_time - core_release_time));
    end else if (port_ack_data !== DEFAULT_WINDOW_SIZE) begin
      fail($sformatf("read acknowledged after core_rst_n %0.2f ns after reg_req: %h, the value after the reset is %h",
                     offset, port_ack_data, DEFAULT_WINDOW_SIZE));
    end
    port_write(ADDRESS_WINDOW_SIZE, setting_old[0]);
  endtask

  task automatic test_register_reset();
    real offsets [0:2];
    int scenarios;
    ready_mode = READY_ALWAYS;
    start_run();
    load_old_settings();
    offsets = '{0.3, 5.0, 9.6};
    scenarios = 0;
    for (int edges = 0; edges < 8; edges++)
      foreach (offsets[index]) begin
        register_reset_in_access(1'b1, ADDRESS_RUN_WEIGHT, 32'h5A5A_500A, 32'h0000_000A, edges, offsets[index]);
        register_reset_in_access(1'b1, ADDRESS_WINDOW_SIZE, 32'hFFFF_A5A5, 32'h0000_A5A5, edges, offsets[index]);
        register_reset_in_access(1'b0, ADDRESS_WINDOW_SIZE, '0, '0, edges, offsets[index]);
        scenarios = scenarios + 3;
      end
    check_settings_kept(8'h00, '0, "after the reg_clk resets");
    for (real offset = 0.0; offset < 80.0; offset += 0.7) begin
      core_reset_in_read(offset);
      scenarios = scenarios + 1;
    end
    $display("%0d register accesses with a reset", scenarios);
  endtask

  // FIRST ACCESS AFTER A RESET
  localparam real FIRST_ACCESS_NS = 400.0;

  task automatic direct_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit acked, input real timeout);
    real waited;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    port_idle = 1'b0;
    reg_req = 1'b1;
    waited = 0.0;
    while (reg_ack !== 1'b1 && waited < timeout) begin
      #(POLL_NS);
      waited = waited + POLL_NS;
    end
    acked = reg_ack === 1'b1;
    #(POLL_NS * 0.5);
    read_data = reg_rdata;
    if (acked && write && read_data !== last_read_data)
      fail($sformatf("reg_rdata %h after a write to %02h, the last read gave %h", read_data, address, last_read_data));
    if (acked && !write)
      last_read_data = read_data;
    reg_req = 1'b0;
    waited = 0.0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT_NS) begin
      #(POLL_NS);
      waited = waited + POLL_NS;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack did not fall after reg_req fell (address %02h)", address));
    #(POLL_NS);
    port_idle = 1'b1;
  endtask

  task automatic first_access(input int domain, input real release_phase, input real request_delay, input bit write);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] written;
    bit acked;
    string label;
    string reset_name;
    string request_point;
    string access_kind;
    reset_name = "both resets";
    if (domain == DOMAIN_CORE)
      reset_name = "core_rst_n";
    if (domain == DOMAIN_REGISTER)
      reset_name = "reg_rst_n";
    request_point = (request_delay < 0.0) ? "after the rise" : "into the next cycle";
    access_kind = write ? "write" : "read";
    label = $sformatf("%s at %0.1f ns into a reg_clk cycle, reg_req %0.1f ns %s", reset_name, release_phase,
                      request_delay < 0.0 ? -request_delay : request_delay, request_point);
    @(posedge reg_clk);
    #(release_phase);
    pulse_reset(domain != DOMAIN_REGISTER, domain != DOMAIN_CORE, RESET_NS);
    expected = (domain == DOMAIN_REGISTER) ? window_value : DEFAULT_WINDOW_SIZE;
    written = {16'd0, 16'(random_next(RANDOM_PORT))};
    if (request_delay < 0.0) begin
      #(-request_delay);
    end else begin
      @(posedge reg_clk);
      #(request_delay);
    end
    direct_access(write, ADDRESS_WINDOW_SIZE, written, value, acked, FIRST_ACCESS_NS);
    if (acked && domain != DOMAIN_REGISTER && ack_rise_time < core_release_time + 3.0 * REG_PERIOD_NS)
      fail($sformatf("%s: reg_ack rose %0.2f ns after core_rst_n rose", label, ack_rise_time - core_release_time));
    if (!acked)
      fail($sformatf("%s, %s: no reg_ack in %0.0f ns", label, access_kind, FIRST_ACCESS_NS));
    else if (!write && value !== expected)
      fail($sformatf("%s, read: WINDOW_SIZE %h, expected %h", label, value, expected));
    window_value = (write && acked) ? written : expected;
    #(25.0);
    check_register(ADDRESS_WINDOW_SIZE, window_value, {label, ", read back"});
  endtask

  // A request raised during a reset and held after it; after a reg_clk reset it must be dropped
  // before the front end takes it, after a core_clk reset it is performed.
  task automatic held_request(input int domain, input bit before_reset);
    logic [31:0] value;
    logic [31:0] written;
    bit acked;
    bit seen;
    real waited;
    string label;
    string reset_name;
    string start_point;
    reset_name = (domain == DOMAIN_CORE) ? "core_rst_n" : "reg_rst_n";
    start_point = before_reset ? "before" : "during";
    label = $sformatf("write held through a %s reset from %s it", reset_name, start_point);
    written = window_value ^ 32'h0000_3C3C;
    reg_we = 1'b1;
    reg_addr = ADDRESS_WINDOW_SIZE;
    reg_wdata = written;
    port_idle = 1'b0;
    if (before_reset) begin
      reg_req = 1'b1;
      #(random_ns(RANDOM_PORT, 3.0, 12.0));
      if (reg_ack === 1'b1)
        fail({label, ": reg_ack rose within a few ns"});
    end
    fork
      pulse_reset(domain == DOMAIN_CORE, domain == DOMAIN_REGISTER, RESET_NS);
      begin
        #(5.0);
        reg_req = 1'b1;
      end
    join
    seen = 1'b0;
    waited = 0.0;
    while (waited < 300.0 && !seen) begin
      #(POLL_NS);
      waited = waited + POLL_NS;
      seen = reg_ack === 1'b1;
    end
    if (domain == DOMAIN_REGISTER) begin
      if (seen)
        fail($sformatf("%s: reg_ack rose %0.1f ns after the reset", label, waited));
      reg_req = 1'b0;
      while (reg_ack !== 1'b0)
        #(POLL_NS);
      port_idle = 1'b1;
      #(25.0);
      port_read(ADDRESS_WINDOW_SIZE, value);
      if (value !== window_value && !(before_reset && value === written))
        fail($sformatf("%s: WINDOW_SIZE %h, before %h", label, value, window_value));
      direct_access(1'b1, ADDRESS_WINDOW_SIZE, written ^ 32'h0000_0F00, value, acked, FIRST_ACCESS_NS);
      if (!acked)
        fail({label, ": the next write was not acknowledged"});
      window_value = written ^ 32'h0000_0F00;
    end else begin
      if (!seen)
        fail($sformatf("%s: no reg_ack in 300 ns after the reset", label));
      else if (ack_rise_time < core_release_time + 3.0 * REG_PERIOD_NS)
        fail($sformatf("%s: reg_ack rose %0.2f ns after core_rst_n rose", label, ack_rise_time - core_release_time));
      reg_req = 1'b0;
      while (reg_ack !== 1'b0)
        #(POLL_NS);
      port_idle = 1'b1;
      window_value = written;
    end
    #(25.0);
    check_register(ADDRESS_WINDOW_SIZE, window_value, label);
  endtask

  task automatic test_first_access();
    real phases [0:3];
    real delays [0:3];
    int scenarios;
    ready_mode = READY_ALWAYS;
    start_run();
    window_value = 32'h0000_1357;
    port_write(ADDRESS_WINDOW_SIZE, window_value);
    phases = '{0.3, 3.3, 6.6, 9.7};
    delays = '{-0.5, 0.3, 5.0, 9.6};
    scenarios = 0;
    for (int domain = DOMAIN_CORE; domain <= DOMAIN_BOTH; domain++)
      foreach (phases[phase])
        foreach (delays[delay]) begin
          first_access(domain, phases[phase], delays[delay], (scenarios % 2) == 1);
          scenarios = scenarios + 1;
        end
    for (int trial = 0; trial < 4; trial++) begin
      held_request(DOMAIN_REGISTER, trial[0]);
      held_request(DOMAIN_CORE, trial[0]);
      scenarios = scenarios + 2;
    end
    $display("%0d accesses after a reset", scenarios);
  endtask

  task automatic run_test(input string name);
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    watchdog_cycles = cycle + 100000;
    case (name)
      "workload": test_workload();
      "extended16": begin
        start_run();
        play_case("extended16");
      end
      "gaps": begin
        gap_percent = 30;
        ready_mode = READY_RANDOM;
        start_run();
        play_case("mixed");
      end
      "short_held": begin
        int held_at;
        ready_mode = READY_LOW;
        start_run();
        load_case("short_targets");
        apply_settings();
        begin_stream();
        core_steps(2500);
        drain_backlog(target_beats(END_MARKERS), "16 held targets", held_at);
        ready_mode = READY_HELD;
        wait_for_output();
        check_expected_registers();
      end
      "incompressible": test_incompressible();
      "copy_ends": begin
        gap_percent = 20;
        ready_mode = READY_STRETCH;
        start_run();
        play_case("copy_ends");
      end
      "limits": begin
        ready_mode = READY_RANDOM;
        start_run();
        play_case("limits");
      end
      "full_reference": begin
        ready_mode = READY_STRETCH;
        start_run();
        play_case("full_reference");
      end
      "noref": begin
        gap_percent = 10;
        start_run();
        play_case("noref");
      end
      "registers": begin
        watchdog_cycles = cycle + 200000;
        test_registers();
      end
      "resets": begin
        watchdog_cycles = cycle + 500000;
        test_resets();
      end
      "deferred_copy": test_deferred_copy();
      "target_boundary": test_target_boundary();
      "register_reset": begin
        watchdog_cycles = cycle + 300000;
        test_register_reset();
      end
      "first_access": test_first_access();
      // The window ends one byte into an odd beat, so its last word is written from two beats
      // of which the second keeps one byte (specification, section Reference load).
      "window_end": begin
        start_run();
        play_case("window_end");
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  initial begin : main
    clocks_running = 1'b0;
    input_go = 1'b0;
    port_go = 1'b0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    error_count = 0;
    checking = 1'b0;
    abort_input = 1'b0;
    input_done = 1'b1;
    input_accepted = 0;
    output_index = 0;
    output_count = 0;
    input_count = 0;
    targets_out = 0;
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    progress_cycle = 0;
    first_target_cycle = 0;
    first_target_seen = 1'b0;
    output_waiting = 1'b0;
    waiting_data = '0;
    waiting_keep = '0;
    waiting_last = 1'b0;
    reset_applied = 1'b0;
    port_idle = 1'b1;
    register_reset_epoch = 0;
    ignored_accesses = 0;
    core_reset_time = 0.0;
    core_release_time = 0.0;
    register_reset_time = 0.0;
    last_read_data = '0;
    window_value = DEFAULT_WINDOW_SIZE;
    sweep_reset_done = 1'b0;
    port_hold_ns = 0.0;
    input_first = 1;
    free_output = 1'b0;
    pause_beat = 0;
    pause_output = 0;
    port_acked = 1'b0;
    port_ack_data = '0;
    ack_rise_time = 0.0;
    clear_model();
    case_name = "none";

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (core_period <= 0.0) begin
      $display("BENCH FAIL: period_ns must be positive");
      $finish;
    end
    for (int stream = 0; stream < 4; stream++)
      random_state[stream] = 32'h2545_F491 ^ (unsigned'(seed) * 32'h9E37_79B9) ^ (unsigned'(stream + 1) * 32'h85EB_CA6B);
    reg_phase = 2.37 + real'(seed % 5) * 1.13;
    watchdog_cycles = 100000;
    $display("test %s, seed %0d, core_clk %0.3f ns, reg_clk %0.1f ns at %0.2f ns, P = %0d",
             test_name, seed, core_period, REG_PERIOD_NS, reg_phase, POSITIONS);
    clocks_running = 1'b1;

    // A run may name several tests, separated by commas, each starting from a reset.
    test_list = test_name;
    while (test_list.len() > 0) begin
      int comma;
      comma = -1;
      for (int index = 0; index < test_list.len() && comma < 0; index++)
        if (test_list[index] == ",")
          comma = index;
      if (comma < 0) begin
        test_name = test_list;
        test_list = "";
      end else begin
        test_name = test_list.substr(0, comma - 1);
        test_list = test_list.substr(comma + 1, test_list.len() - 1);
      end
      run_test(test_name);
    end
    finish_run();
  end

endmodule
