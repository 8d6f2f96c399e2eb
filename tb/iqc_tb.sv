// Self-checking top-level testbench of the compression engine.
`timescale 1ns/1ps
module iqc_tb;

  localparam int LANES = 4;
  localparam int AXCS = 12;
  localparam int LOG = 33792;               // samples kept per AxC
  localparam int EPOCHS = 24;               // sample numbering restarts kept per AxC
  localparam int HISTORY = 4400;            // configuration changes kept per AxC or lane
  localparam int TAGS = 4096;
  localparam longint FOREVER_PS = 64'h7fff_ffff_ffff_ffff;
  localparam longint CONFIG_BEFORE_PS = 200_000;  // a write acts on chunks that start this long after it
  localparam longint CONFIG_AFTER_PS = 20_000;
  localparam longint ENABLE_REACH_PS = 130_000;   // a write has reached the sample side (return and 7 ring cycles)
  localparam realtime RESET_NS = 100.0;     // minimum reset length of every domain
  localparam int ORDER = 1;                 // predictor order of the lane
  localparam realtime WATCHDOG_NS = 60_000.0;
  localparam realtime WATCHDOG_LONG_NS = 320_000.0;  // framer run with its long epoch, fifo_same runs

  // LANE REGISTERS
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] ENABLE = 8'h01;
  localparam logic [7:0] COMMIT = 8'h02;
  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [7:0] DROP_INPUT = 8'h04;
  localparam logic [7:0] CHUNK_BAD = 8'h05;
  localparam logic [7:0] STEP = 8'h10;
  localparam logic [7:0] COEF_LO = 8'h20;
  localparam logic [7:0] COEF_HI = 8'h30;
  localparam logic [7:0] TABLE = 8'h40;

  // TOP REGISTERS
  localparam logic [7:0] MAC_DST_HI = 8'h00;
  localparam logic [7:0] MAC_DST_LO = 8'h01;
  localparam logic [7:0] MAC_SRC_HI = 8'h02;
  localparam logic [7:0] MAC_SRC_LO = 8'h03;
  localparam logic [7:0] PCID_BASE = 8'h04;
  localparam logic [7:0] MSG_COUNT = 8'h08;
  localparam logic [7:0] DROP_QUEUE = 8'h09;
  localparam logic [7:0] DROP_NOBUF = 8'h10;
  localparam logic [7:0] DROP_BAD = 8'h14;

  // CLOCKS
  logic clk_core = 0;
  logic clk_sa = 0;
  logic clk_sb = 0;
  logic clk_eth = 0;
  logic clk_ring = 0;
  logic clk_scan = 0;
  realtime core_half = 0.5;
  realtime sa_half = 0.5086;                // 983.04 MHz
  realtime sb_half = 0.6782;                // 737.28 MHz
  realtime eth_half = 1.28;
  realtime ring_half = 5.0;

  // RESETS AND TEST INPUTS
  logic rst_core_n = 0;
  logic rst_smp_n = 0;
  logic rst_eth_n = 0;
  logic rst_ring_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [143:0] scan_in = '0;
  logic [143:0] scan_out;

  // SAMPLE PORTS
  logic [31:0] smp_tdata[LANES];
  logic [3:0]  smp_tuser[LANES];
  logic        smp_tvalid[LANES];

  // MAC PORTS
  logic [255:0] eth_tdata;
  logic [31:0]  eth_tkeep;
  logic         eth_tlast;
  logic         eth_tvalid;
  logic         eth_tready;

  // RING PORTS
  logic        ring_in_valid;
  logic        ring_in_write;
  logic [2:0]  ring_in_hop;
  logic [7:0]  ring_in_addr;
  logic [31:0] ring_in_data;
  logic        ring_in_done;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic [2:0]  ring_out_hop;
  logic [7:0]  ring_out_addr;
  logic [31:0] ring_out_data;
  logic        ring_out_done;

  // DESIGN
  iqc_top dut (
    .clk_core(clk_core),
    .clk_sa(clk_sa),
    .clk_sb(clk_sb),
    .clk_eth(clk_eth),
    .clk_ring(clk_ring),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_smp_n(rst_smp_n),
    .rst_eth_n(rst_eth_n),
    .rst_ring_n(rst_ring_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp0_tdata(smp_tdata[0]),
    .smp0_tuser(smp_tuser[0]),
    .smp0_tvalid(smp_tvalid[0]),
    .smp1_tdata(smp_tdata[1]),
    .smp1_tuser(smp_tuser[1]),
    .smp1_tvalid(smp_tvalid[1]),
    .smp2_tdata(smp_tdata[2]),
    .smp2_tuser(smp_tuser[2]),
    .smp2_tvalid(smp_tvalid[2]),
    .smp3_tdata(smp_tdata[3]),
    .smp3_tuser(smp_tuser[3]),
    .smp3_tvalid(smp_tvalid[3]),
    .eth_tdata(eth_tdata),
    .eth_tkeep(eth_tkeep),
    .eth_tlast(eth_tlast),
    .eth_tvalid(eth_tvalid),
    .eth_tready(eth_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_in_done(ring_in_done),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .ring_out_done(ring_out_done)
  );

  // BENCH UNITS
  iqc_tb_ring u_ring (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .in_valid(ring_in_valid),
    .in_write(ring_in_write),
    .in_hop(ring_in_hop),
    .in_addr(ring_in_addr),
    .in_data(ring_in_data),
    .in_done(ring_in_done),
    .out_valid(ring_out_valid),
    .out_write(ring_out_write),
    .out_hop(ring_out_hop),
    .out_addr(ring_out_addr),
    .out_data(ring_out_data),
    .out_done(ring_out_done)
  );

  iqc_tb_eth u_eth (
    .clk_eth(clk_eth),
    .rst_eth_n(rst_eth_n),
    .tdata(eth_tdata),
    .tkeep(eth_tkeep),
    .tlast(eth_tlast),
    .tvalid(eth_tvalid),
    .tready(eth_tready)
  );

  iqc_tb_decoder u_decoder ();

  // RUN STATE
  string  test_name = "workload";
  bit     started = 0;
  bit     done = 0;
  int     seed = 1;
  int     errors = 0;
  bit     finished = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // CLOCK GENERATION
  initial begin
    #(0.137);
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    #(0.291);
    forever #(sa_half) clk_sa = ~clk_sa;
  end

  initial begin
    #(0.413);
    forever #(sb_half) clk_sb = ~clk_sb;
  end

  initial begin
    #(0.777);
    forever #(eth_half) clk_eth = ~clk_eth;
  end

  initial begin
    #(1.5);
    forever #(ring_half) clk_ring = ~clk_ring;
  end

  // ---------------------------------------------------------------------
  // REGISTER MIRRORS
  // ---------------------------------------------------------------------

  // Table versions: content, physical index and the time it was current.
  logic [3:0]  phys_length[LANES][2][17];
  logic [14:0] phys_code[LANES][2][17];
  bit          table_current[LANES];
  logic [3:0]  version_length[LANES][HISTORY][17];
  logic [14:0] version_code[LANES][HISTORY][17];
  bit          version_phys[LANES][HISTORY];
  longint      version_from[LANES][HISTORY];
  longint      version_to[LANES][HISTORY];
  int          version_count[LANES];

  // Step and coefficient set history of every AxC.
  longint      step_time[LANES][AXCS][HISTORY];
  int          step_value[LANES][AXCS][HISTORY];
  int          step_count[LANES][AXCS];
  logic [31:0] coef_staged[LANES][AXCS];
  longint      coef_time[LANES][AXCS][HISTORY];
  int          coef_id[LANES][AXCS][HISTORY];
  int          coef_value[LANES][AXCS][HISTORY][3];
  int          coef_count[LANES][AXCS];

  logic        rate_mirror[LANES];
  logic [11:0] enable_mirror[LANES];
  logic [47:0] mac_dst;
  logic [47:0] mac_src;
  logic [9:0]  pcid_base;

  function automatic void default_entry(input int category, output logic [3:0] length, output logic [14:0] code);
    case (category)
      0: begin length = 2; code = 15'h0; end
      1: begin length = 2; code = 15'h1; end
      2: begin length = 3; code = 15'h4; end
      3: begin length = 3; code = 15'h5; end
      4: begin length = 3; code = 15'h6; end
      5: begin length = 4; code = 15'he; end
      6: begin length = 5; code = 15'h1e; end
      7: begin length = 6; code = 15'h3e; end
      8: begin length = 7; code = 15'h7e; end
      15: begin length = 14; code = 15'h3ffe; end
      16: begin length = 14; code = 15'h3fff; end
      default: begin
        length = 4'(category - 1);
        code = 15'((1 << (category - 1)) - 2);
      end
    endcase
  endfunction

  // Canonical prefix code for a list of lengths.
  function automatic void canonical_table(input int lengths[17], output logic [3:0] length[17], output logic [14:0] code[17]);
    int next_code;
    next_code = 0;
    for (int bits = 1; bits <= 15; bits++) begin
      for (int entry = 0; entry < 17; entry++) begin
        if (lengths[entry] == bits) begin
          length[entry] = 4'(bits);
          code[entry] = 15'(next_code);
          next_code++;
        end
      end
      next_code = next_code << 1;
    end
  endfunction

  function automatic void open_version(input int lane, input longint from_ps);
    int v;
    v = version_count[lane];
    if (v >= HISTORY) begin
      error("bench: too many table versions");
      return;
    end
    version_length[lane][v] = phys_length[lane][table_current[lane]];
    version_code[lane][v] = phys_code[lane][table_current[lane]];
    version_phys[lane][v] = table_current[lane];
    version_from[lane][v] = from_ps;
    version_to[lane][v] = FOREVER_PS;
    version_count[lane]++;
  endfunction

  function automatic void close_version(input int lane, input longint at_ps);
    if (version_count[lane] > 0) begin
      version_to[lane][version_count[lane] - 1] = at_ps;
    end
  endfunction

  function automatic void push_step(input int lane, input int axc, input longint at_ps, input int value);
    int i;
    i = step_count[lane][axc];
    if (i >= HISTORY) begin
      error("bench: too many step changes");
      return;
    end
    step_time[lane][axc][i] = at_ps;
    step_value[lane][axc][i] = value;
    step_count[lane][axc]++;
  endfunction

  function automatic void push_coef(input int lane, input int axc, input longint at_ps, input int id, input int c1, input int c2, input int c3);
    int i;
    i = coef_count[lane][axc];
    if (i >= HISTORY) begin
      error("bench: too many coefficient changes");
      return;
    end
    coef_time[lane][axc][i] = at_ps;
    coef_id[lane][axc][i] = id;
    coef_value[lane][axc][i] = '{c1, c2, c3};
    coef_count[lane][axc]++;
  endfunction

  // Reset values of the ring side, as left by a ring reset at the given time.
  function automatic void mirror_ring_reset(input longint at_ps, input bit first);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 17; entry++) begin
        default_entry(entry, phys_length[lane][0][entry], phys_code[lane][0][entry]);
        default_entry(entry, phys_length[lane][1][entry], phys_code[lane][1][entry]);
      end
      rate_mirror[lane] = 0;
      enable_mirror[lane] = '0;
      close_version(lane, at_ps);
      if (first) begin
        version_count[lane] = 0;
      end
      for (int axc = 0; axc < AXCS; axc++) begin
        if (first) begin
          step_count[lane][axc] = 0;
          coef_count[lane][axc] = 0;
        end
        coef_staged[lane][axc] = '0;
        push_step(lane, axc, at_ps, 0);
        push_coef(lane, axc, at_ps, 0, 0, 0, 0);
      end
    end
    mac_dst = '0;
    mac_src = '0;
    pcid_base = '0;
    u_eth.set_header(mac_dst, mac_src, pcid_base);
  endfunction

  function automatic void mirror_write(input int hop, input logic [7:0] addr, input logic [31:0] data, input longint at_ps);
    int lane;
    int axc;
    if (hop == 0) begin
      case (addr)
        MAC_DST_HI: mac_dst[47:32] = data[15:0];
        MAC_DST_LO: mac_dst[31:0] = data;
        MAC_SRC_HI: mac_src[47:32] = data[15:0];
        MAC_SRC_LO: mac_src[31:0] = data;
        PCID_BASE: pcid_base = data[15:6];
        default: ;
      endcase
      u_eth.set_header(mac_dst, mac_src, pcid_base);
      return;
    end
    if (hop > LANES) begin
      return;
    end
    lane = hop - 1;
    axc = int'(addr[3:0]);
    if (addr == CTRL) begin
      rate_mirror[lane] = data[0];
    end else if (addr == ENABLE) begin
      enable_mirror[lane] = data[11:0];
    end else if (addr == COMMIT) begin
      close_version(lane, at_ps);
      table_current[lane] = !table_current[lane];
      open_version(lane, at_ps);
    end else if (addr[7:4] == 4'h1 && axc < AXCS) begin
      push_step(lane, axc, at_ps, int'(data[3:0]));
    end else if (addr[7:4] == 4'h2 && axc < AXCS) begin
      coef_staged[lane][axc] = data;
    end else if (addr[7:4] == 4'h3 && axc < AXCS) begin
      push_coef(lane, axc, at_ps, int'(data[18:16]),
                int'($signed(coef_staged[lane][axc][15:0])),
                int'($signed(coef_staged[lane][axc][31:16])),
                int'($signed(data[15:0])));
    end else if (addr >= TABLE && addr < TABLE + 17) begin
      phys_length[lane][!table_current[lane]][addr - TABLE] = data[19:16];
      phys_code[lane][!table_current[lane]][addr - TABLE] = data[14:0];
    end
  endfunction

  // ---------------------------------------------------------------------
  // RING ACCESS
  // ---------------------------------------------------------------------

  byte ring_expect[TAGS];                   // 1 done, 0 refused, 2 either
  int  ring_applied = 0;

  function automatic void apply_word(input int tag);
    logic [43:0] word;
    word = u_ring.word[tag % TAGS];
    if (u_ring.state[tag % TAGS] != 2 || !word[43]) begin
      return;
    end
    if (ring_expect[tag % TAGS] == 1 && !u_ring.result_done[tag % TAGS]) begin
      error($sformatf("write to hop %0d addr %02x data %08x refused", word[42:40], word[39:32], word[31:0]));
    end
    if (ring_expect[tag % TAGS] == 0 && u_ring.result_done[tag % TAGS]) begin
      error($sformatf("write to hop %0d addr %02x data %08x taken while it must be refused", word[42:40], word[39:32], word[31:0]));
    end
    if (u_ring.result_done[tag % TAGS]) begin
      mirror_write(int'(word[42:40]), word[39:32], word[31:0], longint'(u_ring.issue_time[tag % TAGS] * 1000.0));
    end
  endfunction

  function automatic void apply_resolved();
    while (ring_applied < u_ring.resolved) begin
      apply_word(ring_applied);
      ring_applied++;
    end
  endfunction

  always @(negedge clk_ring) begin
    apply_resolved();
  end

  function automatic int ring_write(input int hop, input logic [7:0] addr, input logic [31:0] data, input int expect_done = 1);
    int tag;
    tag = u_ring.post(1, hop, int'(addr), data);
    ring_expect[tag % TAGS] = byte'(expect_done);
    return tag;
  endfunction

  function automatic int lane_write(input int lane, input logic [7:0] addr, input logic [31:0] data, input int expect_done = 1);
    return ring_write(lane + 1, addr, data, expect_done);
  endfunction

  task automatic ring_sync();
    u_ring.wait_all();
    apply_resolved();
  endtask

  task automatic ring_read(input int hop, input logic [7:0] addr, output logic [31:0] data);
    int tag;
    tag = u_ring.post(0, hop, int'(addr), '0);
    ring_expect[tag % TAGS] = 1;
    u_ring.wait_tag(tag);
    apply_resolved();
    data = u_ring.result_data[tag % TAGS];
    if (u_ring.state[tag % TAGS] != 2) begin
      error($sformatf("read of hop %0d addr %02x lost", hop, addr));
      data = 'x;
    end else if (!u_ring.result_done[tag % TAGS]) begin
      error($sformatf("read of hop %0d addr %02x returned with done clear", hop, addr));
    end
  endtask

  task automatic expect_read(input int hop, input logic [7:0] addr, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    ring_read(hop, addr, data);
    if ((data & mask) !== (value & mask)) begin
      error($sformatf("hop %0d addr %02x reads %08x, expected %08x", hop, addr, data & mask, value & mask));
    end
  endtask

  task automatic write_header(input logic [47:0] dst, input logic [47:0] src, input logic [15:0] base);
    void'(ring_write(0, MAC_DST_HI, {16'h0, dst[47:32]}));
    void'(ring_write(0, MAC_DST_LO, dst[31:0]));
    void'(ring_write(0, MAC_SRC_HI, {16'h0, src[47:32]}));
    void'(ring_write(0, MAC_SRC_LO, src[31:0]));
    void'(ring_write(0, PCID_BASE, {16'h0, base}));
    ring_sync();
    #(100);
  endtask

  task automatic write_coef(input int lane, input int axc, input int id, input int c1, input int c2, input int c3);
    void'(lane_write(lane, COEF_LO + 8'(axc), {c2[15:0], c1[15:0]}));
    void'(lane_write(lane, COEF_HI + 8'(axc), {13'h0, id[2:0], c3[15:0]}));
  endtask

  task automatic write_table(input int lane, input logic [3:0] length[17], input logic [14:0] code[17], input int expect_done = 1);
    for (int entry = 0; entry < 17; entry++) begin
      void'(lane_write(lane, TABLE + 8'(entry), {12'h0, length[entry], 1'b0, code[entry]}, expect_done));
    end
  endtask

  // ---------------------------------------------------------------------
  // SAMPLE SOURCES
  // ---------------------------------------------------------------------

  // Every sample sent is logged with its time. An epoch starts where the
  // engine restarts its sample numbers; its first few samples may have been
  // dropped (up to dmax), and the offset is fixed by the first message.
  logic [31:0] log_data[LANES][AXCS][LOG];
  longint      log_time[LANES][AXCS][LOG];
  byte         log_hits[LANES][AXCS][LOG];
  int          log_count[LANES][AXCS];
  int          epoch_count[LANES][AXCS];
  int          epoch_first[LANES][AXCS][EPOCHS];
  int          epoch_dmax[LANES][AXCS][EPOCHS];
  int          epoch_offset[LANES][AXCS][EPOCHS];
  bit          epoch_complete[LANES][AXCS][EPOCHS];
  longint      epoch_event[LANES][AXCS][EPOCHS];
  longint      epoch_message[LANES][AXCS][EPOCHS];
  int          epoch_lead_first[LANES][AXCS][EPOCHS];    // first sample number and count of the first message
  int          epoch_lead_samples[LANES][AXCS][EPOCHS];
  bit          epoch_overlap[LANES][AXCS][EPOCHS];       // the epoch before may still take samples of its lead

  bit          rate_b[LANES];
  bit          send_on[LANES];
  logic [11:0] send_mask[LANES];
  int          send_limit[LANES];
  int          send_stride[LANES];          // an AxC is sent in one of this many of its slots
  longint      lane_cycle[LANES];
  longint      last_sent[LANES][AXCS];

  // Generator of every AxC: 0 case file, 1 tone and noise, 2 wide values,
  // 3 the shared random walk.
  int          gen_kind[LANES][AXCS];
  int          gen_noise[LANES][AXCS];
  int          gen_tone[LANES][AXCS];
  real         gen_freq[LANES][AXCS];
  int          gen_key[LANES][AXCS];

  // Interleave errors: 1 repeated AxC, 2 AxC out of range, 3 disabled AxC.
  int          inject_kind[LANES];
  int          inject_axc[LANES];          // AxC to repeat or disabled AxC, -1 for any repeat
  int          inject_gap[LANES];          // cycles since the repeated AxC was sent
  int          injected[LANES];
  bit          idle_offer[LANES];          // samples offered to a lane with every AxC disabled

  logic [31:0] case_samples[LANES * AXCS * 1024];
  logic [31:0] walk[LOG];                   // one signal for every AxC that uses it, by sample of the epoch

  function automatic int unsigned mix(input int unsigned a, input int unsigned b, input int unsigned c);
    int unsigned x;
    x = a * 32'h9e37_79b1 ^ b * 32'h85eb_ca77 ^ c * 32'hc2b2_ae3d;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b_3c6d;
    x = x ^ (x >> 12);
    x = x * 32'h297a_2d39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic int clip16(input real value);
    if (value > 32767.0) begin
      return 32767;
    end
    if (value < -32768.0) begin
      return -32768;
    end
    return int'(value);
  endfunction

  // A random sign and a magnitude from the floor up to full scale. At step 0
  // with zero coefficients a floor of 16384 codes every value in category 15.
  function automatic logic [15:0] wide_value(input int key, input int index, input int part, input int floor);
    int unsigned draw;
    int magnitude;
    draw = mix(key, index, part);
    magnitude = floor + int'((draw >> 1) % (32768 - floor));
    return 16'(draw[0] ? -magnitude : magnitude);
  endfunction

  function automatic logic [31:0] make_sample(input int lane, input int axc, input int index);
    int i;
    int q;
    real angle;
    int unsigned span;
    if (gen_kind[lane][axc] == 0) begin
      return case_samples[(lane * AXCS + axc) * 1024 + index % 1024];
    end
    if (gen_kind[lane][axc] == 2) begin
      return {wide_value(gen_key[lane][axc], index, 1, gen_noise[lane][axc]),
              wide_value(gen_key[lane][axc], index, 2, gen_noise[lane][axc])};
    end
    angle = 6.283185307 * gen_freq[lane][axc] * index + 0.7 * axc;
    span = 2 * gen_noise[lane][axc] + 1;
    i = clip16(gen_tone[lane][axc] * $sin(angle) + real'(int'(mix(gen_key[lane][axc], index, 1) % span) - gen_noise[lane][axc]));
    q = clip16(gen_tone[lane][axc] * $cos(angle) + real'(int'(mix(gen_key[lane][axc], index, 2) % span) - gen_noise[lane][axc]));
    return {i[15:0], q[15:0]};
  endfunction

  function automatic void new_epoch(input int lane, input int axc, input int dmax, input bit complete, input longint at_ps);
    int e;
    e = epoch_count[lane][axc];
    if (e >= EPOCHS) begin
      error("bench: too many epochs");
      return;
    end
    epoch_first[lane][axc][e] = log_count[lane][axc];
    epoch_dmax[lane][axc][e] = dmax;
    epoch_offset[lane][axc][e] = dmax == 0 ? 0 : -1;
    epoch_complete[lane][axc][e] = complete;
    epoch_overlap[lane][axc][e] = 0;
    epoch_event[lane][axc][e] = at_ps;
    epoch_message[lane][axc][e] = 0;
    epoch_count[lane][axc]++;
  endfunction

  function automatic void new_epochs(input int lane, input logic [11:0] mask, input int dmax, input bit complete);
    for (int axc = 0; axc < AXCS; axc++) begin
      if (mask[axc]) begin
        new_epoch(lane, axc, dmax, complete, now_ps());
      end
    end
  endfunction

  function automatic int epoch_sent(input int lane, input int axc);
    int e;
    e = epoch_count[lane][axc] - 1;
    if (e < 0) begin
      return 0;
    end
    return log_count[lane][axc] - epoch_first[lane][axc][e];
  endfunction

  function automatic void drive_lane(input int lane);
    int slots;
    int axc;
    int k;
    logic [31:0] sample;
    lane_cycle[lane]++;
    smp_tvalid[lane] = 0;
    slots = rate_b[lane] ? 12 : 8;
    axc = int'(lane_cycle[lane] % slots);
    if (!send_on[lane]) begin
      if (idle_offer[lane]) begin
        smp_tdata[lane] = mix(lane, 32'(lane_cycle[lane]), 11);
        smp_tuser[lane] = 4'(axc);
        smp_tvalid[lane] = 1;
      end
      return;
    end

    // INTERLEAVE ERRORS
    // A repeat waits for a cycle inject_gap after its AxC was sent; until
    // then the lane sends as usual, so that such a cycle comes.
    if (inject_kind[lane] != 0) begin
      int other;
      bit injecting;
      other = (axc + slots - inject_gap[lane]) % slots;
      injecting = 1;
      if (inject_kind[lane] == 1 && send_mask[lane][other] && last_sent[lane][other] == lane_cycle[lane] - inject_gap[lane]
          && (inject_axc[lane] < 0 || other == inject_axc[lane])) begin
        smp_tuser[lane] = 4'(other);
      end else if (inject_kind[lane] == 2) begin
        smp_tuser[lane] = 4'(slots + int'(mix(lane, injected[lane], 7) % (16 - slots)));
      end else if (inject_kind[lane] == 3) begin
        smp_tuser[lane] = 4'(inject_axc[lane]);
      end else begin
        injecting = 0;
      end
      if (injecting) begin
        smp_tdata[lane] = mix(lane, injected[lane], 9);
        smp_tvalid[lane] = 1;
        injected[lane]++;
        inject_kind[lane] = 0;
        return;
      end
    end

    if (!send_mask[lane][axc] || (lane_cycle[lane] / slots) % send_stride[lane] != 0) begin
      return;
    end
    if (send_limit[lane] != 0 && epoch_sent(lane, axc) >= send_limit[lane]) begin
      return;
    end
    if (epoch_count[lane][axc] == 0) begin
      error($sformatf("bench: lane %0d AxC %0d sends without an epoch", lane, axc));
      return;
    end
    k = log_count[lane][axc];
    if (k >= LOG) begin
      error("bench: sample log full");
      send_on[lane] = 0;
      return;
    end
    if (gen_kind[lane][axc] == 0) begin
      sample = make_sample(lane, axc, epoch_sent(lane, axc));
    end else if (gen_kind[lane][axc] == 3) begin
      sample = walk[epoch_sent(lane, axc) % LOG];
    end else begin
      sample = make_sample(lane, axc, k);
    end
    log_data[lane][axc][k] = sample;
    log_time[lane][axc][k] = now_ps();
    log_hits[lane][axc][k] = 0;
    log_count[lane][axc]++;
    last_sent[lane][axc] = lane_cycle[lane];
    smp_tdata[lane] = sample;
    smp_tuser[lane] = 4'(axc);
    smp_tvalid[lane] = 1;
  endfunction

  // Inputs change at the falling edge of the source clock that the lane is
  // meant to run on, half a cycle away from the edge that takes them.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_source
    wire source_clock = rate_b[lane] ? clk_sb : clk_sa;
    always @(negedge source_clock) begin
      drive_lane(lane);
    end
  end

  function automatic void set_noise(input int lane, input int axc, input int noise, input int key);
    gen_kind[lane][axc] = 1;
    gen_noise[lane][axc] = noise;
    gen_tone[lane][axc] = 0;
    gen_freq[lane][axc] = 0.0;
    gen_key[lane][axc] = key;
  endfunction

  function automatic void set_wide(input int lane, input int axc, input int floor, input int key);
    gen_kind[lane][axc] = 2;
    gen_noise[lane][axc] = floor;
    gen_tone[lane][axc] = 0;
    gen_freq[lane][axc] = 0.0;
    gen_key[lane][axc] = key;
  endfunction

  // I and Q each move by up to the given size a sample, from zero, and stop
  // at the rails.
  function automatic void new_walk(input int size);
    int i;
    int q;
    i = 0;
    q = 0;
    for (int k = 0; k < LOG; k++) begin
      walk[k] = {i[15:0], q[15:0]};
      i = clip16(real'(i + int'($urandom_range(0, 2 * size)) - size));
      q = clip16(real'(q + int'($urandom_range(0, 2 * size)) - size));
    end
  endfunction

  function automatic void set_walk(input int lane, input int axc);
    gen_kind[lane][axc] = 3;
  endfunction

  function automatic void set_tone(input int lane, input int axc, input int tone, input real freq, input int noise, input int key);
    gen_kind[lane][axc] = 1;
    gen_noise[lane][axc] = noise;
    gen_tone[lane][axc] = tone;
    gen_freq[lane][axc] = freq;
    gen_key[lane][axc] = key;
  endfunction

  // First tap for a tone of the given frequency, in Q2.14. At the lane's
  // order of 1 the best single tap is cos(w); from order 2 on it is the
  // resonator's 2 cos(w), with the second tap at -1.
  function automatic int tone_c1(input real freq);
    real scale;
    scale = ORDER >= 2 ? 2.0 : 1.0;
    return int'(scale * $cos(6.283185307 * freq) * 16384.0);
  endfunction

  // ---------------------------------------------------------------------
  // MESSAGE CHECKS
  // ---------------------------------------------------------------------

  bit          case_mode = 0;
  logic [255:0] case_expect[9 * 2048 + 1];
  bit          expect_seen[2048];
  int          expect_index[bit [31:0]];
  int          expect_total = 0;
  int          case_limit = 0;
  longint      case_delivered = 0;
  longint      case_delivered_half = 0;

  bit          seq_seen[LANES][AXCS][256];
  int          seq_max[LANES][AXCS];
  int          message_count[LANES][AXCS];
  bit          seq_check = 1;
  int          predictor_order = 0;        // found from the messages that tell the orders apart
  int          order_votes[4];
  longint      good_after[LANES][AXCS];    // send time of the first sample of the latest good message
  longint      bits_total = 0;
  longint      samples_total = 0;
  int          messages_checked = 0;
  int          framed_order[$];            // 12 x L + a of every message, in arrival order

  function automatic logic [7:0] msg_byte(input logic [2255:0] m, input int index);
    return m[8 * index +: 8];
  endfunction

  function automatic void clear_seq();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axc = 0; axc < AXCS; axc++) begin
        seq_max[lane][axc] = -1;
        message_count[lane][axc] = 0;
        for (int s = 0; s < 256; s++) begin
          seq_seen[lane][axc][s] = 0;
        end
      end
    end
  endfunction

  // A value was in force somewhere in the window in which a chunk that
  // starts at the given time can take it.
  function automatic bit step_in_force(input int lane, input int axc, input longint start_ps, input int value);
    for (int i = 0; i < step_count[lane][axc]; i++) begin
      longint closed_at;
      closed_at = i + 1 < step_count[lane][axc] ? step_time[lane][axc][i + 1] : FOREVER_PS;
      if (step_value[lane][axc][i] == value && step_time[lane][axc][i] <= start_ps + CONFIG_AFTER_PS && closed_at > start_ps - CONFIG_BEFORE_PS) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit coef_in_force(input int lane, input int axc, input longint start_ps, input int entry);
    longint closed_at;
    closed_at = entry + 1 < coef_count[lane][axc] ? coef_time[lane][axc][entry + 1] : FOREVER_PS;
    return coef_time[lane][axc][entry] <= start_ps + CONFIG_AFTER_PS && closed_at > start_ps - CONFIG_BEFORE_PS;
  endfunction

  function automatic bit version_in_force(input int lane, input int version, input longint start_ps);
    return version_from[lane][version] <= start_ps + CONFIG_AFTER_PS && version_to[lane][version] > start_ps - CONFIG_BEFORE_PS;
  endfunction

  // Finds the epoch and offset whose samples the decoded ones reproduce.
  function automatic bit match_epoch(input int lane, input int axc, input int first, input int samples, input int step,
                                     input int xi[192], input int xq[192], input bit saturated[192],
                                     output int epoch, output int base);
    int bound;
    int low;
    int high;
    int stop;
    bit fits;
    bound = step == 0 ? 0 : (1 << (step - 1));
    for (int e = epoch_count[lane][axc] - 1; e >= 0; e--) begin
      stop = e + 1 < epoch_count[lane][axc] ? epoch_first[lane][axc][e + 1] : log_count[lane][axc];
      if (e + 1 < epoch_count[lane][axc] && epoch_overlap[lane][axc][e + 1]) begin
        stop += epoch_offset[lane][axc][e + 1] >= 0 ? epoch_offset[lane][axc][e + 1] : epoch_dmax[lane][axc][e + 1];
      end
      if (epoch_offset[lane][axc][e] >= 0) begin
        low = epoch_offset[lane][axc][e];
        high = low;
      end else begin
        low = 0;
        high = epoch_dmax[lane][axc][e];
      end
      for (int d = low; d <= high; d++) begin
        int start;
        start = epoch_first[lane][axc][e] + d + first;
        if (start + samples > stop) begin
          break;
        end
        fits = 1;
        for (int n = 0; n < samples && fits; n++) begin
          int si;
          int sq;
          si = int'($signed(log_data[lane][axc][start + n][31:16]));
          sq = int'($signed(log_data[lane][axc][start + n][15:0]));
          if (!saturated[n] && ((si - xi[n] > bound) || (xi[n] - si > bound) || (sq - xq[n] > bound) || (xq[n] - sq > bound))) begin
            fits = 0;
          end
        end
        if (fits) begin
          epoch = e;
          base = start;
          if (epoch_offset[lane][axc][e] < 0) begin
            epoch_offset[lane][axc][e] = d;
          end
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void compare_expected(input logic [2255:0] m, input int lane, input int axc, input int first, input int samples);
    bit [31:0] key;
    int index;
    int wrong;
    key = {msg_byte(m, 18), msg_byte(m, 19), 16'(first)};
    if (!expect_index.exists(key)) begin
      error($sformatf("case: no message expected for lane %0d AxC %0d first sample %0d", lane, axc, first));
      return;
    end
    index = expect_index[key];
    if (expect_seen[index]) begin
      error($sformatf("case: message of lane %0d AxC %0d first sample %0d delivered twice", lane, axc, first));
      return;
    end
    expect_seen[index] = 1;
    wrong = -1;
    for (int b = 281; b >= 0; b--) begin
      if (msg_byte(m, b) !== case_expect[1 + 9 * index + b / 32][8 * (b % 32) +: 8]) begin
        wrong = b;
      end
    end
    if (wrong >= 0) begin
      error($sformatf("case: lane %0d AxC %0d first sample %0d differs first at byte %0d (%02x, expected %02x)",
                      lane, axc, first, wrong, msg_byte(m, wrong), case_expect[1 + 9 * index + wrong / 32][8 * (wrong % 32) +: 8]));
      return;
    end
    case_delivered += samples;
    for (int n = first; n < first + samples; n++) begin
      if (n < case_limit / 2) begin
        case_delivered_half++;
      end
    end
  endfunction

  // Core resets: assertion and release
  localparam longint RESTART_MARGIN_PS = 20_000;   // sample pipeline and synchronizers
  longint      core_reset_from[$];
  longint      core_reset_to[$];

  // Start, last sample and table of every message of lane 0
  longint      release_start[$];
  longint      release_end[$];
  int          release_table[$];

  function automatic void check_message(input logic [2255:0] m, input realtime arrival);
    int lane;
    int axc;
    int seq;
    int samples;
    int step;
    int table_index;
    int id;
    int first;
    int xi[192];
    int xq[192];
    bit saturated[192];
    int used;
    string reason;
    string decode_reason;
    bit found;
    bit stale;
    int epoch;
    int base;
    longint start_ps;

    lane = int'(msg_byte(m, 19)[5:4]);
    axc = int'(msg_byte(m, 19)[3:0]);
    seq = int'(msg_byte(m, 20));
    samples = int'(msg_byte(m, 22));
    step = int'(msg_byte(m, 23)[7:4]);
    table_index = int'(msg_byte(m, 23)[3]);
    id = int'(msg_byte(m, 23)[2:0]);
    first = int'({msg_byte(m, 24), msg_byte(m, 25)});
    messages_checked++;
    if (axc >= AXCS || ^m === 1'bx) begin
      error($sformatf("message with PC_ID %02x%02x cannot be checked", msg_byte(m, 18), msg_byte(m, 19)));
      return;
    end
    message_count[lane][axc]++;
    framed_order.push_back(12 * lane + axc);

    // SEQUENCE NUMBER
    if (seq_check) begin
      if (seq_seen[lane][axc][seq]) begin
        error($sformatf("lane %0d AxC %0d SEQ_ID %0d delivered twice", lane, axc, seq));
      end
      seq_seen[lane][axc][seq] = 1;
      if (seq > seq_max[lane][axc]) begin
        seq_max[lane][axc] = seq;
      end
    end

    if (case_mode) begin
      compare_expected(m, lane, axc, first, samples);
    end

    // DECODE AND MATCH
    // Every table version and coefficient set of the named indices is tried,
    // and the pair used must have been in force when the chunk started. The
    // predictor order is a parameter of the lane, so all three are tried
    // until the messages have told them apart.
    found = 0;
    stale = 0;
    reason = "no table or coefficient set of the named index";
    for (int v = version_count[lane] - 1; v >= 0 && !found; v--) begin
      if (version_phys[lane][v] != table_index) begin
        continue;
      end
      for (int c = coef_count[lane][axc] - 1; c >= 0 && !found; c--) begin
        if (coef_id[lane][axc][c] != id) begin
          continue;
        end
        for (int order = 1; order <= 3 && !found; order++) begin
          int c2;
          int c3;
          if (predictor_order != 0 && order != predictor_order) begin
            continue;
          end
          c2 = order >= 2 ? coef_value[lane][axc][c][1] : 0;
          c3 = order >= 3 ? coef_value[lane][axc][c][2] : 0;
          if (predictor_order == 0 && ((order == 2 && c2 == 0 && c3 == 0) || (order == 3 && c3 == 0))) begin
            continue;
          end
          if (!u_decoder.decode(m, version_length[lane][v], version_code[lane][v],
                                coef_value[lane][axc][c][0], c2, c3,
                                xi, xq, saturated, used, decode_reason)) begin
            if (!stale) begin
              reason = decode_reason;
            end
            continue;
          end
          if (!match_epoch(lane, axc, first, samples, step, xi, xq, saturated, epoch, base)) begin
            if (!stale) begin
              reason = "decoded samples match none sent";
            end
            continue;
          end
          start_ps = log_time[lane][axc][base];
          if (!version_in_force(lane, v, start_ps) || !coef_in_force(lane, axc, start_ps, c)) begin
            if (!stale) begin
              stale = 1;
              reason = $sformatf("matches with a %s not in force when the chunk started",
                                 version_in_force(lane, v, start_ps) ? "coefficient set" : "table");
            end
            continue;
          end
          found = 1;
          if (predictor_order == 0 && order < 3 && coef_value[lane][axc][c][order] != 0) begin
            order_votes[order]++;
          end else if (predictor_order == 0 && order == 3) begin
            order_votes[3]++;
          end
        end
      end
    end

    // Several messages must agree before the order is fixed.
    if (predictor_order == 0) begin
      for (int order = 1; order <= 3; order++) begin
        if (order_votes[order] >= 4) begin
          predictor_order = order;
          $display("predictor order %0d, found by lane %0d AxC %0d first sample %0d", order, lane, axc, first);
        end
      end
    end

    if (!found) begin
      error($sformatf("lane %0d AxC %0d SEQ_ID %0d first sample %0d count %0d step %0d table %0d coef %0d: %s",
                      lane, axc, seq, first, samples, step, table_index, id, reason));
      return;
    end

    // STEP AT THE CHUNK START
    if (!step_in_force(lane, axc, start_ps, step)) begin
      error($sformatf("lane %0d AxC %0d first sample %0d used step %0d not in force when the chunk started", lane, axc, first, step));
    end

    // CHUNKS ACROSS A CORE RESET
    // A lane FIFO restart aborts every chunk open during it, so no chunk whose
    // samples span a core reset may arrive.
    for (int r = 0; r < core_reset_from.size(); r++) begin
      if (start_ps <= core_reset_to[r] - RESTART_MARGIN_PS
          && log_time[lane][axc][base + samples - 1] >= core_reset_from[r] + RESTART_MARGIN_PS) begin
        error($sformatf("lane %0d AxC %0d first sample %0d: chunk open across the core reset at %0d ns delivered",
                        lane, axc, first, core_reset_from[r] / 1000));
      end
    end

    if (lane == 0) begin
      release_start.push_back(start_ps);
      release_end.push_back(log_time[lane][axc][base + samples - 1]);
      release_table.push_back(table_index);
    end

    // DELIVERY
    for (int n = 0; n < samples; n++) begin
      log_hits[lane][axc][base + n]++;
      if (log_hits[lane][axc][base + n] == 2) begin
        error($sformatf("lane %0d AxC %0d sample %0d delivered twice", lane, axc, base + n - epoch_first[lane][axc][epoch]));
      end
    end
    if (epoch_message[lane][axc][epoch] == 0) begin
      epoch_message[lane][axc][epoch] = longint'(arrival * 1000.0);
      epoch_lead_first[lane][axc][epoch] = first;
      epoch_lead_samples[lane][axc][epoch] = samples;
    end
    if (start_ps > good_after[lane][axc]) begin
      good_after[lane][axc] = start_ps;
    end
    bits_total += used;
    samples_total += samples;
  endfunction

  always @(negedge clk_eth) begin
    while (u_eth.messages.size() > 0) begin
      logic [2255:0] m;
      realtime t;
      m = u_eth.messages.pop_front();
      t = u_eth.arrival.pop_front();
      check_message(m, t);
    end
  end

  // Every sample of a complete epoch, from its offset on, arrived once.
  function automatic void check_complete();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axc = 0; axc < AXCS; axc++) begin
        for (int e = 0; e < epoch_count[lane][axc]; e++) begin
          int stop;
          int missing;
          int first_missing;
          int start;
          if (!epoch_complete[lane][axc][e]) begin
            continue;
          end
          stop = e + 1 < epoch_count[lane][axc] ? epoch_first[lane][axc][e + 1] : log_count[lane][axc];
          start = epoch_first[lane][axc][e] + (epoch_offset[lane][axc][e] < 0 ? 0 : epoch_offset[lane][axc][e]);
          missing = 0;
          first_missing = -1;
          for (int k = start; k < stop; k++) begin
            if (log_hits[lane][axc][k] == 0) begin
              missing++;
              if (first_missing < 0) begin
                first_missing = k - epoch_first[lane][axc][e];
              end
            end
          end
          if (missing > 0) begin
            error($sformatf("lane %0d AxC %0d epoch %0d: %0d of %0d samples never delivered, first at %0d",
                            lane, axc, e, missing, stop - start, first_missing));
          end
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // COMMON SEQUENCES
  // ---------------------------------------------------------------------

  task automatic read_status(input int lane, output logic [31:0] status);
    ring_read(lane + 1, STATUS, status);
  endtask

  // Messages of an earlier part of the run, which MSG_COUNT no longer counts
  int received_base = 0;

  // Reset every domain, then take the table index from each lane.
  task automatic start_engine();
    logic [31:0] status;
    for (int lane = 0; lane < LANES; lane++) begin
      smp_tvalid[lane] = 0;
      smp_tdata[lane] = '0;
      smp_tuser[lane] = '0;
      rate_b[lane] = 0;
      send_on[lane] = 0;
      send_mask[lane] = '0;
      send_limit[lane] = 0;
      send_stride[lane] = 1;
      inject_kind[lane] = 0;
      inject_gap[lane] = 3;
      injected[lane] = 0;
      idle_offer[lane] = 0;
      for (int axc = 0; axc < AXCS; axc++) begin
        log_count[lane][axc] = 0;
        epoch_count[lane][axc] = 0;
        good_after[lane][axc] = 0;
        last_sent[lane][axc] = -100;
        set_noise(lane, axc, 0, 0);
      end
    end
    clear_seq();
    mirror_ring_reset(0, 1);
    rst_core_n = 0;
    rst_smp_n = 0;
    rst_eth_n = 0;
    rst_ring_n = 0;
    #(RESET_NS + 20.0);
    rst_core_n = 1;
    rst_smp_n = 1;
    rst_eth_n = 1;
    rst_ring_n = 1;
    received_base = u_eth.received;
    #(100);
    for (int lane = 0; lane < LANES; lane++) begin
      read_status(lane, status);
      table_current[lane] = status[0];
      open_version(lane, 0);
      if (status[3:1] !== 3'b000) begin
        error($sformatf("lane %0d STATUS %08x after reset", lane, status));
      end
    end
  endtask

  task automatic switch_rate(input int lane, input bit to_b, output longint write_ps);
    int tag;
    logic [31:0] status;
    realtime limit;
    send_on[lane] = 0;
    #(4.0);
    tag = lane_write(lane, CTRL, {31'h0, to_b});
    u_ring.wait_tag(tag);
    write_ps = longint'(u_ring.issue_time[tag % TAGS] * 1000.0);
    limit = $realtime + 2000.0;
    do begin
      read_status(lane, status);
    end while ((status[2] !== 1'b0 || status[3] !== to_b) && $realtime < limit);
    if (status[2] !== 1'b0 || status[3] !== to_b) begin
      error($sformatf("lane %0d STATUS %08x 2 us after the switch to rate %s", lane, status, to_b ? "B" : "A"));
    end
    rate_b[lane] = to_b;
  endtask

  task automatic stop_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      send_on[lane] = 0;
    end
    #(20);
  endtask

  task automatic disable_all();
    for (int lane = 0; lane < LANES; lane++) begin
      void'(lane_write(lane, ENABLE, 32'h0));
    end
    ring_sync();
  endtask

  // Waits until no beat has moved for the quiet time.
  task automatic drain(input realtime quiet, input realtime timeout);
    realtime limit;
    u_eth.hold_low = 0;
    u_eth.ready_percent = 100;
    limit = $realtime + timeout;
    #(quiet);
    while (($realtime - u_eth.last_arrival < quiet || eth_tvalid === 1'b1) && $realtime < limit) begin
      #(20);
    end
    if ($realtime >= limit) begin
      error("engine did not go quiet");
    end
  endtask

  // Counters: lane DROP_INPUT and CHUNK_BAD, top DROP_NOBUF and DROP_BAD.
  int drop_input[LANES];
  int chunk_bad[LANES];
  int drop_nobuf[LANES];
  int drop_bad[LANES];
  int drop_queue;
  int msg_count;

  task automatic read_counters();
    logic [31:0] data;
    #(100);
    for (int lane = 0; lane < LANES; lane++) begin
      ring_read(lane + 1, DROP_INPUT, data);
      drop_input[lane] = int'(data[15:0]);
      ring_read(lane + 1, CHUNK_BAD, data);
      chunk_bad[lane] = int'(data[15:0]);
      ring_read(0, DROP_NOBUF + 8'(lane), data);
      drop_nobuf[lane] = int'(data[15:0]);
      ring_read(0, DROP_BAD + 8'(lane), data);
      drop_bad[lane] = int'(data[15:0]);
    end
    ring_read(0, DROP_QUEUE, data);
    drop_queue = int'(data[15:0]);
    ring_read(0, MSG_COUNT, data);
    msg_count = int'(data);
  endtask

  function automatic void print_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: DROP_INPUT %0d CHUNK_BAD %0d DROP_NOBUF %0d DROP_BAD %0d",
               lane, drop_input[lane], chunk_bad[lane], drop_nobuf[lane], drop_bad[lane]);
    end
    $display("top: MSG_COUNT %0d DROP_QUEUE %0d, messages received %0d", msg_count, drop_queue, u_eth.received - received_base);
  endfunction

  task automatic expect_no_drops(input logic [3:0] lanes);
    if (drop_queue != 0) begin
      error($sformatf("DROP_QUEUE %0d with no egress restart", drop_queue));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && (drop_input[lane] != 0 || chunk_bad[lane] != 0 || drop_nobuf[lane] != 0 || drop_bad[lane] != 0)) begin
        error($sformatf("lane %0d dropped: DROP_INPUT %0d CHUNK_BAD %0d DROP_NOBUF %0d DROP_BAD %0d",
                        lane, drop_input[lane], chunk_bad[lane], drop_nobuf[lane], drop_bad[lane]));
      end
    end
  endtask

  task automatic expect_message_count();
    if (msg_count != u_eth.received - received_base) begin
      error($sformatf("MSG_COUNT %0d, messages received %0d", msg_count, u_eth.received - received_base));
    end
  endtask

  function automatic void print_bits();
    if (samples_total > 0) begin
      $display("coded bits per sample %0.2f over %0d samples in %0d messages",
               real'(bits_total) / real'(samples_total), samples_total, messages_checked);
    end
  endfunction

  // ---------------------------------------------------------------------
  // CASE RUNS
  // ---------------------------------------------------------------------

  logic [43:0] case_ring[4097];
  logic [31:0] case_params[16];

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_ring[0] = '1;
    case_params[0] = '1;
    case_expect[0] = '1;
    $readmemh({folder, "ring.hex"}, case_ring);
    $readmemh({folder, "samples.hex"}, case_samples);
    $readmemh({folder, "expect.hex"}, case_expect);
    $readmemh({folder, "params.hex"}, case_params);
    if (case_ring[0] == '1 || case_params[0] == '1 || case_expect[0] == '1) begin
      error($sformatf("case %s could not be read", name));
      return;
    end
    expect_total = int'(case_expect[0]);
    if (expect_total > 2048) begin
      error("case holds more messages than the bench keeps");
      expect_total = 0;
    end
    for (int i = 0; i < expect_total; i++) begin
      logic [255:0] beat;
      beat = case_expect[1 + 9 * i];
      expect_index[{beat[8 * 18 +: 8], beat[8 * 19 +: 8], beat[8 * 24 +: 8], beat[8 * 25 +: 8]}] = i;
      expect_seen[i] = 0;
    end
    case_mode = 1;
    $display("case %s: %0d ring writes, %0d messages expected, rate %s, %0d samples per AxC",
             name, case_ring[0], expect_total, case_params[0] != 0 ? "B" : "A", case_params[1]);
  endtask

  task automatic run_case(input string name, input string figure);
    int writes;
    bit rate;
    int slots;
    int offered;
    realtime load_start;
    realtime load_end;
    realtime limit;
    logic [31:0] status;
    int received;

    start_engine();
    load_case(name);
    if (!case_mode) begin
      return;
    end
    writes = int'(case_ring[0]);
    rate = case_params[0][0];
    case_limit = int'(case_params[1]);
    slots = rate ? 12 : 8;
    for (int i = 1; i <= writes; i++) begin
      void'(ring_write(int'(case_ring[i][43:40]), case_ring[i][39:32], case_ring[i][31:0]));
    end
    ring_sync();

    // The case may switch lanes to rate B: wait for the switch to finish.
    for (int lane = 0; lane < LANES; lane++) begin
      if (rate) begin
        limit = $realtime + 2000.0;
        do begin
          read_status(lane, status);
        end while ((status[2] !== 1'b0 || status[3] !== 1'b1) && $realtime < limit);
        if (status[3] !== 1'b1) begin
          error($sformatf("lane %0d not running at rate B: STATUS %08x", lane, status));
        end
      end
      rate_b[lane] = rate;
    end
    #(200);

    offered = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      send_mask[lane] = case_params[2 + lane][11:0];
      send_limit[lane] = case_limit;
      for (int axc = 0; axc < AXCS; axc++) begin
        gen_kind[lane][axc] = 0;
        if (send_mask[lane][axc] && axc < slots) begin
          offered += case_limit;
        end
      end
      new_epochs(lane, send_mask[lane], 0, 1);
    end
    load_start = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      send_on[lane] = 1;
    end

    // LOAD WINDOW
    forever begin
      bit busy;
      #(10);
      busy = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int axc = 0; axc < slots; axc++) begin
          if (send_mask[lane][axc] && epoch_sent(lane, axc) < case_limit) begin
            busy = 1;
          end
        end
      end
      if (!busy) begin
        break;
      end
    end
    load_end = $realtime;
    stop_traffic();
    disable_all();

    // DRAIN
    limit = $realtime + 4000.0;
    do begin
      #(50);
      received = 0;
      for (int i = 0; i < expect_total; i++) begin
        received += expect_seen[i];
      end
    end while (received < expect_total && $realtime < limit);
    drain(400, 2000);
    received = 0;
    for (int i = 0; i < expect_total; i++) begin
      received += expect_seen[i];
    end
    for (int i = 0; i < expect_total; i++) begin
      if (!expect_seen[i]) begin
        error($sformatf("case: expected message %0d (PC_ID %02x%02x, first sample %0d) never arrived", i,
                        case_expect[1 + 9 * i][8 * 18 +: 8], case_expect[1 + 9 * i][8 * 19 +: 8],
                        {case_expect[1 + 9 * i][8 * 24 +: 8], case_expect[1 + 9 * i][8 * 25 +: 8]}));
      end
    end
    check_complete();
    read_counters();
    print_counters();
    expect_no_drops(4'hf);
    expect_message_count();
    print_bits();

    $display("case %s: %0d of %0d expected messages, %0d of %0d samples delivered intact", name, received, expect_total, case_delivered, offered);
    // The throughput figure counts over four lanes of full turns; a case
    // with fewer AxCs gives the fraction of its offered samples instead.
    if (offered == LANES * slots * case_limit) begin
      $display("FIGURE %s %0.4f", figure, real'(case_delivered) / real'(LANES * slots * case_limit));
      $display("FIGURE %s_half_window %0.4f", figure, real'(case_delivered_half) / real'(LANES * slots * (case_limit / 2)));
    end else begin
      $display("FIGURE %s %0.4f", figure, real'(case_delivered) / real'(offered));
    end
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);

    // IDLE WINDOW
    // Every AxC is disabled and drained; all clocks keep running.
    #(200);
    received = u_eth.received;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    #(1000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (u_eth.received != received) begin
      error("messages arrived in the idle window");
    end

    // GATED LANE
    // Lane 0 has every AxC disabled and is drained, so its sample gate is
    // closed and samples offered now must not reach DROP_INPUT.
    idle_offer[0] = 1;
    #(300);
    idle_offer[0] = 0;
    #(100);
    ring_read(1, DROP_INPUT, status);
    if (status[15:0] !== 16'(drop_input[0])) begin
      error($sformatf("lane 0 counted samples offered while idle: DROP_INPUT %0d, before %0d", status[15:0], drop_input[0]));
    end
  endtask

  // ---------------------------------------------------------------------
  // RATE SWITCHES
  // ---------------------------------------------------------------------

  // Lanes 0, 1 and 3 carry about 20 bits per sample throughout. Lane 2
  // carries a low-level signal at step 0, so that the offset of each new
  // epoch is found without doubt, and switches A to B and back.
  task automatic program_busy_lane(input int lane, input int key);
    for (int axc = 0; axc < 8; axc++) begin
      // Steps keep the busy lanes near 18 bits per sample, inside the
      // egress envelope of 21.3, so that they must run without drops.
      if (axc % 2 == 0) begin
        set_noise(lane, axc, 80, key + axc);
        void'(lane_write(lane, STEP + 8'(axc), 32'h3));
      end else begin
        set_tone(lane, axc, 6000, 0.013 + 0.002 * axc, 150, key + axc);
        write_coef(lane, axc, 1, tone_c1(0.013 + 0.002 * axc), -16384, 0);
        void'(lane_write(lane, STEP + 8'(axc), 32'h4));
      end
    end
  endtask

  task automatic wait_first_messages(input int lane, input logic [11:0] mask, input longint from_ps, input realtime timeout, output longint latest_ps);
    realtime limit;
    bit waiting;
    limit = $realtime + timeout;
    latest_ps = 0;
    do begin
      #(20);
      waiting = 0;
      for (int axc = 0; axc < AXCS; axc++) begin
        if (mask[axc]) begin
          int e;
          e = epoch_count[lane][axc] - 1;
          if (epoch_message[lane][axc][e] == 0) begin
            waiting = 1;
          end
        end
      end
    end while (waiting && $realtime < limit);
    for (int axc = 0; axc < AXCS; axc++) begin
      if (mask[axc]) begin
        int e;
        e = epoch_count[lane][axc] - 1;
        if (epoch_message[lane][axc][e] == 0) begin
          error($sformatf("lane %0d AxC %0d: no correct message %0.0f ns after the switch", lane, axc, timeout));
          latest_ps = FOREVER_PS;
        end else if (epoch_message[lane][axc][e] > latest_ps) begin
          latest_ps = epoch_message[lane][axc][e];
        end
      end
    end
    if (latest_ps != FOREVER_PS) begin
      latest_ps -= from_ps;
    end
  endtask

  task automatic run_switch();
    longint write_ps;
    longint latency_ab;
    longint latency_ba;
    int expected_drops;

    start_engine();
    write_header(48'h0200_0000_00a1, 48'h0200_0000_00b2, 16'h1c40);
    program_busy_lane(0, 100);
    program_busy_lane(1, 200);
    program_busy_lane(3, 400);
    for (int axc = 0; axc < AXCS; axc++) begin
      set_noise(2, axc, 2, 300 + axc);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      void'(lane_write(lane, ENABLE, lane == 2 ? 32'hfff : 32'hff));
    end
    ring_sync();
    #(200);
    for (int lane = 0; lane < LANES; lane++) begin
      send_mask[lane] = lane == 2 ? 12'hfff : 12'h0ff;
      new_epochs(lane, 12'h0ff, 0, 1);
      send_on[lane] = 1;
    end
    #(700);

    // A TO B
    switch_rate(2, 1, write_ps);
    new_epochs(2, 12'hfff, 16, 1);
    send_on[2] = 1;
    wait_first_messages(2, 12'hfff, write_ps, 3000, latency_ab);
    $display("FIGURE switch_a_to_b_ns %0.1f", real'(latency_ab) / 1000.0);
    if (latency_ab > 2_000_000) begin
      error($sformatf("switch to rate B took %0.1f ns to the last first message", real'(latency_ab) / 1000.0));
    end
    #(300);

    // B TO A
    switch_rate(2, 0, write_ps);
    new_epochs(2, 12'h0ff, 16, 1);
    send_on[2] = 1;
    wait_first_messages(2, 12'h0ff, write_ps, 3000, latency_ba);
    $display("FIGURE switch_b_to_a_ns %0.1f", real'(latency_ba) / 1000.0);
    if (latency_ba > 2_000_000) begin
      error($sformatf("switch to rate A took %0.1f ns to the last first message", real'(latency_ba) / 1000.0));
    end
    #(200);

    stop_traffic();
    disable_all();
    drain(500, 3000);
    check_complete();
    read_counters();
    print_counters();
    expect_no_drops(4'b1011);
    expect_message_count();

    // Lane 2 drops only the leading samples of each new epoch.
    expected_drops = 0;
    for (int axc = 0; axc < AXCS; axc++) begin
      for (int e = 1; e < epoch_count[2][axc]; e++) begin
        expected_drops += epoch_offset[2][axc][e] < 0 ? 0 : epoch_offset[2][axc][e];
      end
    end
    if (drop_input[2] != expected_drops) begin
      error($sformatf("lane 2 DROP_INPUT %0d, the leading samples lost after the switches %0d", drop_input[2], expected_drops));
    end
    if (chunk_bad[2] != 0 || drop_nobuf[2] != 0 || drop_bad[2] != 0) begin
      error("lane 2 dropped chunks across the switches");
    end
    print_bits();
  endtask

  // ---------------------------------------------------------------------
  // RESETS
  // ---------------------------------------------------------------------

  // Steps and coefficients of the reset run, written again after a ring reset.
  task automatic program_reset_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axc = 0; axc < 6; axc++) begin
        if (axc == 1 || axc == 4) begin
          write_coef(lane, axc, 1, tone_c1(0.011 + 0.003 * axc), -16384, 0);
          void'(lane_write(lane, STEP + 8'(axc), 32'(1 + lane % 3)));
        end
      end
    end
  endtask

  task automatic wait_recovery(input string kind, input logic [3:0] lanes, input realtime since);
    realtime limit;
    bit waiting;
    longint since_ps;
    since_ps = longint'(since * 1000.0);
    limit = $realtime + 3000.0;
    do begin
      #(20);
      waiting = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int axc = 0; axc < 6; axc++) begin
          if (lanes[lane] && good_after[lane][axc] < since_ps) begin
            waiting = 1;
          end
        end
      end
    end while (waiting && $realtime < limit);
    if (waiting) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int axc = 0; axc < 6; axc++) begin
          if (lanes[lane] && good_after[lane][axc] < since_ps) begin
            error($sformatf("after %s reset lane %0d AxC %0d sent no correct message within 3 us", kind, lane, axc));
          end
        end
      end
    end
    $display("FIGURE recovery_%s_ns %0.1f", kind, $realtime - since);
  endtask

  // CHUNKS ABORTED BY A CORE RESET
  // The lane FIFO restart aborts every chunk open during it, and the lane
  // writes nothing more for such a chunk. After a core reset alone the top
  // therefore drops nothing (DROP_BAD counts from 0 again), no chunk is
  // counted as bad at the lane, each AxC's SEQ_IDs start at 0 with no gap,
  // and the first sample sent a margin after the release arrives, because
  // the AxC's next chunk starts with the first sample after the restart.
  localparam longint ABORT_MARGIN_PS = 100_000;

  task automatic read_chunk_bad(output int counts[LANES]);
    logic [31:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      ring_read(lane + 1, CHUNK_BAD, data);
      counts[lane] = int'(data[15:0]);
    end
  endtask

  task automatic check_core_abort(input string kind, input logic [3:0] lanes, input int bad_before[LANES], input longint released_ps);
    logic [31:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      ring_read(0, DROP_BAD + 8'(lane), data);
      if (data[15:0] !== 16'h0) begin
        error($sformatf("%s reset: DROP_BAD of lane %0d %0d, chunks open at the FIFO restart reached the top", kind, lane, data[15:0]));
      end
      ring_read(lane + 1, CHUNK_BAD, data);
      if (int'(data[15:0]) != bad_before[lane]) begin
        error($sformatf("%s reset: CHUNK_BAD of lane %0d went from %0d to %0d", kind, lane, bad_before[lane], data[15:0]));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axc = 0; axc < AXCS; axc++) begin
        int seen;
        int lowest;
        int k;
        if (!lanes[lane] || !send_mask[lane][axc]) begin
          continue;
        end
        seen = 0;
        lowest = -1;
        for (int s = 255; s >= 0; s--) begin
          if (seq_seen[lane][axc][s]) begin
            seen++;
            lowest = s;
          end
        end
        if (seen == 0) begin
          error($sformatf("%s reset: lane %0d AxC %0d sent no message after it", kind, lane, axc));
          continue;
        end
        if (lowest != 0 || seen != seq_max[lane][axc] + 1) begin
          error($sformatf("%s reset: lane %0d AxC %0d SEQ_IDs %0d to %0d after it, %0d of them missing",
                          kind, lane, axc, lowest, seq_max[lane][axc], seq_max[lane][axc] + 1 - seen));
        end
        k = log_count[lane][axc];
        while (k > 0 && log_time[lane][axc][k - 1] >= released_ps + ABORT_MARGIN_PS) begin
          k--;
        end
        if (k < log_count[lane][axc] && log_hits[lane][axc][k] == 0) begin
          error($sformatf("%s reset: lane %0d AxC %0d sample sent %0d ns after the release never delivered",
                          kind, lane, axc, (log_time[lane][axc][k] - released_ps) / 1000));
        end
      end
    end
  endtask

  // kinds: bit 0 core, 1 sample, 2 Ethernet, 3 ring
  task automatic pulse_reset(input string kind, input logic [3:0] kinds, input logic [3:0] lanes);
    realtime released;
    longint asserted_ps;
    int tag;
    int lane;
    int axc;
    int value;
    int bad_before[LANES];
    logic [31:0] data;

    if (kinds == 4'b0001) begin
      read_chunk_bad(bad_before);
    end

    // The reset starts in the high phase of clk_ring, so that it also ends
    // there and the write below meets the first ring edge after it.
    #($urandom_range(200, 500));
    @(posedge clk_ring);
    #(0.001 * $urandom_range(100, 4800));
    $display("%s reset at %0.3f ns", kind, $realtime);
    asserted_ps = now_ps();

    if (kinds[3]) begin
      u_ring.loss_allowed = 1;
      mirror_ring_reset(now_ps(), 0);
    end
    if (kinds[1]) begin
      for (int l = 0; l < LANES; l++) begin
        new_epochs(l, send_mask[l], 64, 0);
      end
    end
    if (kinds[0]) begin
      seq_check = 0;
    end
    rst_core_n = !kinds[0];
    rst_smp_n = !kinds[1];
    rst_eth_n = !kinds[2];
    rst_ring_n = !kinds[3];
    #(RESET_NS);
    rst_core_n = 1;
    rst_smp_n = 1;
    rst_eth_n = 1;
    rst_ring_n = 1;
    released = $realtime;
    if (kinds[0]) begin
      core_reset_from.push_back(asserted_ps);
      core_reset_to.push_back(now_ps());
    end

    // FIRST CYCLE AFTER THE RESET
    // A step write meets the first ring edge after the reset. After a ring
    // reset the ring side is still held by its synchronizer there, so the
    // word may be lost, and then STEP keeps its reset value; any other reset
    // leaves the ring alone, and the write must be acted on.
    lane = $urandom_range(0, 2);
    axc = $urandom_range(0, 5);
    value = $urandom_range(1, 3);
    u_ring.loss_allowed = kinds[3];
    @(negedge clk_ring);
    tag = lane_write(lane, STEP + 8'(axc), 32'(value), kinds[3] ? 2 : 1);
    u_ring.wait_tag(tag);
    apply_resolved();
    ring_read(lane + 1, STEP + 8'(axc), data);
    if (!kinds[3] && data[3:0] !== 4'(value)) begin
      error($sformatf("%s reset: STEP reads %0d after the write of %0d in the first ring cycle", kind, data[3:0], value));
    end
    if (kinds[3] && u_ring.state[tag % TAGS] == 2 && data[3:0] !== 4'(value)) begin
      error($sformatf("%s reset: the write in the first ring cycle returned done but STEP reads %0d, written %0d", kind, data[3:0], value));
    end
    if (kinds[3] && u_ring.state[tag % TAGS] != 2 && data[3:0] !== 4'h0) begin
      error($sformatf("%s reset: the write in the first ring cycle was lost but STEP reads %0d", kind, data[3:0]));
    end
    if (kinds[3]) begin
      $display("write in the first ring cycle after the ring reset %s", u_ring.state[tag % TAGS] == 2 ? "taken" : "lost");
      u_ring.loss_allowed = 0;
      for (int l = 0; l < LANES; l++) begin
        read_status(l, data);
        table_current[l] = data[0];
        open_version(l, asserted_ps);
      end
    end
    if (kinds[0]) begin
      #(60);
      clear_seq();
      seq_check = 1;
    end

    // RING RESET: every lane is back at rate A with every AxC disabled.
    if (kinds[3]) begin
      stop_traffic();
      write_header(48'h0200_0000_00a1, 48'h0200_0000_00b2, 16'h2a40);
      program_reset_lanes();
      for (int l = 0; l < LANES; l++) begin
        void'(lane_write(l, ENABLE, {20'h0, send_mask[l]}));
      end
      ring_sync();
      #(150);
      for (int l = 0; l < LANES; l++) begin
        new_epochs(l, send_mask[l], 8, 0);
        send_on[l] = send_mask[l] != 0;
      end
    end
    wait_recovery(kind, lanes, released);
    if (kinds == 4'b0001) begin
      check_core_abort(kind, lanes, bad_before, longint'(released * 1000.0));
    end
  endtask

  // A lane with every AxC disabled and drained has its sample gate closed,
  // so samples offered to it must not reach DROP_INPUT.
  task automatic expect_gated(input int lane, input string when);
    logic [31:0] earlier;
    logic [31:0] later;
    bit running;
    ring_read(lane + 1, DROP_INPUT, earlier);
    running = send_on[lane];
    send_on[lane] = 0;
    idle_offer[lane] = 1;
    #(300);
    idle_offer[lane] = 0;
    send_on[lane] = running;
    #(100);
    ring_read(lane + 1, DROP_INPUT, later);
    if (later !== earlier) begin
      error($sformatf("lane %0d counted samples offered while idle %s: DROP_INPUT went from %0d to %0d",
                      lane, when, earlier, later));
    end
  endtask

  task automatic run_resets();
    logic [3:0] kinds[5];
    string names[5];
    realtime since;

    start_engine();
    write_header(48'h0200_0000_00a1, 48'h0200_0000_00b2, 16'h2a40);
    program_reset_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axc = 0; axc < 6; axc++) begin
        if (axc == 1 || axc == 4) begin
          set_tone(lane, axc, 7000, 0.011 + 0.003 * axc, 200, 50 * lane + axc);
        end else begin
          set_noise(lane, axc, 200, 50 * lane + axc);
        end
      end
      send_mask[lane] = 12'h03f;
      void'(lane_write(lane, ENABLE, 32'h03f));
    end
    ring_sync();
    #(200);
    for (int lane = 0; lane < LANES; lane++) begin
      new_epochs(lane, send_mask[lane], 0, 0);
      send_on[lane] = 1;
    end
    #(300);

    // LANE 3 IDLE AND GATED ACROSS A CORE RESET
    send_mask[3] = '0;
    #(12);
    void'(lane_write(3, ENABLE, 32'h0));
    ring_sync();
    #(400);

    kinds = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111};
    names = '{"core", "sample", "eth", "ring", "all"};
    for (int i = 0; i < 5; i++) begin
      pulse_reset(names[i], kinds[i], i == 0 ? 4'b0111 : 4'b1111);
      if (i == 0) begin
        // Lane 3 comes back after the core reset and must deliver every
        // sample up to its next disable.
        void'(lane_write(3, ENABLE, 32'h03f));
        ring_sync();
        #(150);
        send_mask[3] = 12'h03f;
        new_epochs(3, send_mask[3], 0, 1);
        since = $realtime;
        wait_recovery("idle_lane", 4'b1000, since);
        send_mask[3] = '0;
        #(12);
        void'(lane_write(3, ENABLE, 32'h0));
        ring_sync();
        #(500);
        check_complete();
        for (int axc = 0; axc < AXCS; axc++) begin
          epoch_complete[3][axc][epoch_count[3][axc] - 1] = 0;
        end

        // GATE AFTER EACH UPDATE
        // The sample side answers every configuration update, and the gate
        // closes again only after the answer. A step write between two
        // checks makes the update toggle end at each of its two values.
        expect_gated(3, "after the disable");
        void'(lane_write(3, STEP + 8'd2, 32'h2));
        ring_sync();
        #(400);
        expect_gated(3, "after a step write");

        void'(lane_write(3, ENABLE, 32'h03f));
        ring_sync();
        #(150);
        send_mask[3] = 12'h03f;
        new_epochs(3, send_mask[3], 0, 0);
      end
    end

    stop_traffic();
    disable_all();
    drain(500, 3000);
    read_counters();
    print_counters();
    $display("frames cut by the Ethernet reset %0d, beats offered during it %0d", u_eth.aborted, u_eth.beats_in_reset);
    print_bits();
  endtask

  // ---------------------------------------------------------------------
  // CONFIGURATION
  // ---------------------------------------------------------------------

  logic [3:0]  table_b_length[17];
  logic [14:0] table_b_code[17];
  logic [3:0]  table_c_length[17];
  logic [14:0] table_c_code[17];

  function automatic void make_tables();
    int lengths_b[17];
    int lengths_c[17];
    lengths_b = '{3, 2, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15};
    lengths_c = '{1, 3, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15, 15};
    canonical_table(lengths_b, table_b_length, table_b_code);
    canonical_table(lengths_c, table_c_length, table_c_code);
  endfunction

  // A commit with traffic running leaves chunks open on the old table, so
  // the next table write and commit must be refused.
  task automatic commit_with_refusals(input int lane);
    logic [31:0] status;
    void'(lane_write(lane, COMMIT, 32'h1));
    void'(lane_write(lane, TABLE + 8'd4, 32'h000f_7fff, 0));
    void'(lane_write(lane, COMMIT, 32'h1, 0));
    ring_sync();
    read_status(lane, status);
    if (status[1] !== 1'b1) begin
      error($sformatf("lane %0d STATUS %08x right after a commit under traffic: TABLE_BUSY clear", lane, status));
    end
    if (status[0] !== table_current[lane]) begin
      error($sformatf("lane %0d TABLE_CURRENT %0d, expected %0d", lane, status[0], table_current[lane]));
    end
  endtask

  task automatic wait_table_free(input int lane);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + 2500.0;
    do begin
      #(50);
      read_status(lane, status);
    end while (status[1] !== 1'b0 && $realtime < limit);
    if (status[1] !== 1'b0) begin
      error($sformatf("lane %0d TABLE_BUSY still set 2.5 us after the commit", lane));
    end
  endtask

  // Commits under traffic and polls STATUS back to back. The post time of
  // the last read with TABLE_BUSY set and the return time of the first read
  // with it clear bound the moment of release.
  task automatic timed_commit(input int lane, output int old_version, output longint busy_ps, output longint free_ps);
    logic [31:0] status;
    longint asked_ps;
    longint limit_ps;
    wait_table_free(lane);
    void'(lane_write(lane, COMMIT, 32'h1));
    ring_sync();
    old_version = version_count[lane] - 2;
    busy_ps = 0;
    limit_ps = now_ps() + 2_500_000;
    do begin
      asked_ps = now_ps();
      read_status(lane, status);
      if (status[1] === 1'b1) begin
        busy_ps = asked_ps;
      end
    end while (status[1] !== 1'b0 && now_ps() < limit_ps);
    free_ps = now_ps();
    if (busy_ps == 0) begin
      error($sformatf("lane %0d TABLE_BUSY clear right after a commit under traffic", lane));
    end
  endtask

  // The last chunk that started with the old table closes at its last
  // sample. TABLE_BUSY must not clear before that sample was sent, and must
  // clear within 300 ns after it.
  localparam longint RELEASE_PS = 300_000;

  function automatic void check_release(input int lane, input int old_version, input longint busy_ps, input longint free_ps);
    longint close_ps;
    int chunks;
    close_ps = 0;
    chunks = 0;
    for (int i = 0; i < release_start.size(); i++) begin
      if (release_table[i] == int'(version_phys[lane][old_version]) &&
          release_start[i] >= version_from[lane][old_version] &&
          release_start[i] < version_to[lane][old_version] + 500_000) begin
        chunks++;
        if (release_end[i] > close_ps) begin
          close_ps = release_end[i];
        end
      end
    end
    if (chunks == 0) begin
      error($sformatf("lane %0d: no chunk seen on the table of version %0d", lane, old_version));
      return;
    end
    $display("lane %0d commit at %0d ns: last old chunk closes at %0d ns, TABLE_BUSY set at %0d ns, clear at %0d ns",
             lane, version_to[lane][old_version] / 1000, close_ps / 1000, busy_ps / 1000, free_ps / 1000);
    if (free_ps < close_ps) begin
      error($sformatf("lane %0d TABLE_BUSY clear at %0d ns, before the last chunk on the old table closed at %0d ns",
                      lane, free_ps / 1000, close_ps / 1000));
    end
    if (busy_ps > close_ps + RELEASE_PS) begin
      error($sformatf("lane %0d TABLE_BUSY still set at %0d ns, %0d ns after the last chunk on the old table closed",
                      lane, busy_ps / 1000, (busy_ps - close_ps) / 1000));
    end
  endfunction

  task automatic run_config();
    int          release_version[3];
    longint      release_busy[3];
    longint      release_free[3];
    logic [3:0]  length;
    logic [14:0] code;
    longint write_ps;

    start_engine();
    make_tables();

    // EACH LANE ON ITS OWN
    for (int lane = 0; lane < LANES; lane++) begin
      void'(lane_write(lane, COEF_LO + 8'd7, 32'h5a00_0000 | (32'(lane + 1) << 16) | 32'(lane * 4 + 3)));
      void'(lane_write(lane, STEP + 8'd9, 32'(lane + 5)));
    end
    ring_sync();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(lane + 1, COEF_LO + 8'd7, 32'h5a00_0000 | (32'(lane + 1) << 16) | 32'(lane * 4 + 3));
      expect_read(lane + 1, STEP + 8'd9, 32'(lane + 5), 32'hf);
      void'(lane_write(lane, COEF_LO + 8'd7, 32'h0));
      void'(lane_write(lane, STEP + 8'd9, 32'h0));
    end

    // Every STEP bit of every AxC is set and read back, with the reads
    // posted back to back, then cleared again.
    begin
      int tags[LANES][AXCS];
      for (int lane = 0; lane < LANES; lane++) begin
        for (int axc = 0; axc < AXCS; axc++) begin
          void'(lane_write(lane, STEP + 8'(axc), 32'hf));
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int axc = 0; axc < AXCS; axc++) begin
          tags[lane][axc] = u_ring.post(0, lane + 1, int'(STEP) + axc, '0);
          ring_expect[tags[lane][axc] % TAGS] = 1;
        end
      end
      ring_sync();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int axc = 0; axc < AXCS; axc++) begin
          if (u_ring.state[tags[lane][axc] % TAGS] != 2 || u_ring.result_data[tags[lane][axc] % TAGS][3:0] !== 4'hf) begin
            error($sformatf("lane %0d STEP of AxC %0d reads %0h after a write of f", lane, axc,
                            u_ring.result_data[tags[lane][axc] % TAGS][3:0]));
          end
          void'(lane_write(lane, STEP + 8'(axc), 32'h0));
        end
      end
      ring_sync();
    end
    write_header(48'h0211_2233_4455, 48'h0266_7788_99aa, 16'h7fc0);
    expect_read(0, MAC_DST_HI, 32'h0211, 32'hffff);
    expect_read(0, MAC_DST_LO, 32'h2233_4455);
    expect_read(0, MAC_SRC_HI, 32'h0266, 32'hffff);
    expect_read(0, MAC_SRC_LO, 32'h7788_99aa);
    expect_read(0, PCID_BASE, 32'h7fc0, 32'hffc0);

    // RESERVED ADDRESSES AND WRITE-ONLY COMMIT
    void'(lane_write(1, 8'h0f, 32'hdead_beef));
    void'(ring_write(0, 8'h05, 32'hdead_beef));
    ring_sync();
    expect_read(2, 8'h0f, 32'h0);
    expect_read(2, 8'h7f, 32'h0);
    expect_read(0, 8'h05, 32'h0);
    expect_read(1, COMMIT, 32'h0);

    // STAGING TABLE READ BACK
    for (int entry = 0; entry < 17; entry++) begin
      default_entry(entry, length, code);
      expect_read(1, TABLE + 8'(entry), {12'h0, length, 1'b0, code}, 32'h000f_7fff);
    end
    write_table(0, table_b_length, table_b_code);
    ring_sync();
    for (int entry = 0; entry < 17; entry++) begin
      expect_read(1, TABLE + 8'(entry), {12'h0, table_b_length[entry], 1'b0, table_b_code[entry]}, 32'h000f_7fff);
    end

    // RATES AND TRAFFIC
    switch_rate(2, 1, write_ps);
    switch_rate(3, 1, write_ps);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axc = 0; axc < AXCS; axc++) begin
        if (axc % 2 == 0) begin
          set_noise(lane, axc, 40, 20 * lane + axc);
        end else begin
          set_tone(lane, axc, 8000, 0.005 + 0.002 * axc, 30, 20 * lane + axc);
          write_coef(lane, axc, 1, tone_c1(0.005 + 0.002 * axc), -16384, 0);
          void'(lane_write(lane, STEP + 8'(axc), 32'h2));
        end
      end
      send_mask[lane] = rate_b[lane] ? 12'hfff : 12'h0ff;
      void'(lane_write(lane, ENABLE, {20'h0, send_mask[lane]}));
    end
    ring_sync();
    #(200);
    for (int lane = 0; lane < LANES; lane++) begin
      new_epochs(lane, send_mask[lane], 0, 1);
      send_on[lane] = 1;
    end

    // CHANGES DURING TRAFFIC
    #($urandom_range(150, 400));
    void'(lane_write(0, STEP + 8'd3, 32'h3));
    void'(lane_write(2, STEP + 8'd10, 32'h1));
    ring_sync();
    #($urandom_range(100, 300));
    commit_with_refusals(0);
    #($urandom_range(100, 300));
    write_coef(1, 5, 2, 12000, -3000, 0);
    write_coef(3, 1, 3, tone_c1(0.007), -16000, 0);
    ring_sync();
    #($urandom_range(100, 300));
    write_table(3, table_c_length, table_c_code);
    ring_sync();
    commit_with_refusals(3);
    #($urandom_range(100, 300));
    void'(lane_write(1, STEP + 8'd2, 32'h4));
    void'(lane_write(3, STEP + 8'd11, 32'h2));
    write_coef(0, 6, 4, 9000, 2000, 0);
    ring_sync();
    commit_with_refusals(1);

    // The refused write left the staging table, now the old default table, alone.
    wait_table_free(0);
    wait_table_free(1);
    default_entry(4, length, code);
    expect_read(1, TABLE + 8'd4, {12'h0, length, 1'b0, code}, 32'h000f_7fff);

    // The other physical table is the staging one now. Every entry is read
    // back as reset, then after two whole tables.
    for (int entry = 0; entry < 17; entry++) begin
      default_entry(entry, length, code);
      expect_read(1, TABLE + 8'(entry), {12'h0, length, 1'b0, code}, 32'h000f_7fff);
    end
    write_table(0, table_b_length, table_b_code);
    ring_sync();
    for (int entry = 0; entry < 17; entry++) begin
      expect_read(1, TABLE + 8'(entry), {12'h0, table_b_length[entry], 1'b0, table_b_code[entry]}, 32'h000f_7fff);
    end
    write_table(0, table_c_length, table_c_code);
    ring_sync();
    for (int entry = 0; entry < 17; entry++) begin
      expect_read(1, TABLE + 8'(entry), {12'h0, table_c_length[entry], 1'b0, table_c_code[entry]}, 32'h000f_7fff);
    end
    commit_with_refusals(0);
    #($urandom_range(200, 500));
    void'(lane_write(2, STEP + 8'd5, 32'h3));
    write_coef(2, 7, 5, tone_c1(0.019), -16384, 0);
    ring_sync();
    #(600);

    // TABLE RELEASE
    for (int attempt = 0; attempt < 3; attempt++) begin
      timed_commit(0, release_version[attempt], release_busy[attempt], release_free[attempt]);
      #($urandom_range(50, 300));
    end

    stop_traffic();
    disable_all();
    drain(500, 3000);
    check_complete();
    for (int attempt = 0; attempt < 3; attempt++) begin
      check_release(0, release_version[attempt], release_busy[attempt], release_free[attempt]);
    end
    read_counters();
    print_counters();
    expect_no_drops(4'hf);
    expect_message_count();
    print_bits();
  endtask

  // Every lane sends AxC 0 alone in every other slot, so its samples come
  // 16 cycles apart with idle slots between them, and the writes below land
  // inside its chunks. A chunk's last sample must still be coded with the
  // step, coefficients and table that the chunk started with, even where
  // the notice of its end reaches the predictor before the sample does.
  task automatic run_config_sparse();
    int steps[6] = '{3, 0, 2, 4, 1, 3};

    start_engine();
    make_tables();
    write_header(48'h0200_0000_3a3a, 48'h0200_0000_3b3b, 16'h0180);
    for (int lane = 0; lane < LANES; lane++) begin
      set_noise(lane, 0, 2000, 900 + lane);
      void'(lane_write(lane, STEP, 32'h1));
      write_table(lane, table_b_length, table_b_code);
      send_mask[lane] = 12'h001;
      send_stride[lane] = 2;
      void'(lane_write(lane, ENABLE, 32'h001));
    end
    ring_sync();
    #(200);
    for (int lane = 0; lane < LANES; lane++) begin
      new_epochs(lane, send_mask[lane], 0, 1);
      send_on[lane] = 1;
    end

    // WRITES INSIDE CHUNKS
    for (int round = 0; round < 6; round++) begin
      #($urandom_range(500, 900));
      for (int lane = 0; lane < LANES; lane++) begin
        void'(lane_write(lane, STEP, 32'(steps[(round + lane) % 6])));
      end
      if (round % 2 == 1) begin
        for (int lane = 0; lane < LANES; lane++) begin
          write_coef(lane, 0, round / 2 + 1, 6000 * (round / 2) - 4000, 3000 - 2000 * lane, 0);
        end
      end
      ring_sync();
      if (round == 2) begin
        for (int lane = 0; lane < LANES; lane++) begin
          commit_with_refusals(lane);
        end
      end
    end

    #(400);
    stop_traffic();
    disable_all();
    drain(500, 3000);
    check_complete();
    read_counters();
    print_counters();
    expect_no_drops(4'hf);
    expect_message_count();
    print_bits();
  endtask

  // ---------------------------------------------------------------------
  // COUNTER COPIES ACROSS SAMPLE RESETS
  // ---------------------------------------------------------------------

  // Every lane runs at rate B with AxCs 0 to 3, so that a sample reset moves
  // its mux from B to A by itself and the lane's sample clock stops for
  // about 5 ns. DROP_INPUT of each lane is above zero when the reset comes,
  // from samples of an AxC out of range and from the samples refused during
  // the reload and the switch back to B, so the reset clears a counter that
  // the ring side copies. The resets start 0 to 9.5 ns after a clk_ring
  // edge in steps of 0.5 ns, so that the pause meets the counter request in
  // every phase. The copy monitor that make fifo-depth binds into each lane
  // judges the copies. The bench itself only checks the counters.
  localparam int COPY_PHASES = 20;

  task automatic run_counter_copy();
    longint write_ps;
    logic [31:0] data;
    logic [31:0] status;
    realtime limit;

    start_engine();
    write_header(48'h0200_0000_7a7a, 48'h0200_0000_7b7b, 16'h0280);
    for (int lane = 0; lane < LANES; lane++) begin
      switch_rate(lane, 1, write_ps);
      send_mask[lane] = 12'h00f;
      for (int axc = 0; axc < AXCS; axc++) begin
        set_noise(lane, axc, 6, 1200 + 12 * lane + axc);
      end
      void'(lane_write(lane, ENABLE, 32'h00f));
    end
    ring_sync();
    #(100);
    for (int lane = 0; lane < LANES; lane++) begin
      new_epochs(lane, send_mask[lane], 0, 0);
      send_on[lane] = 1;
    end

    for (int phase = 0; phase < COPY_PHASES; phase++) begin
      // COUNTS BEFORE THE RESET
      #(150);
      for (int lane = 0; lane < LANES; lane++) begin
        inject_kind[lane] = 2;
      end
      #(100);
      for (int lane = 0; lane < LANES; lane++) begin
        ring_read(lane + 1, DROP_INPUT, data);
        if (data[15:0] == 16'h0) begin
          error($sformatf("counter copy phase %0d: DROP_INPUT of lane %0d reads 0 before the reset", phase, lane));
        end
      end

      // SAMPLE RESET
      @(posedge clk_ring);
      #(0.5 * phase);
      for (int lane = 0; lane < LANES; lane++) begin
        new_epochs(lane, send_mask[lane], 64, 0);
      end
      rst_smp_n = 0;
      #(RESET_NS);
      rst_smp_n = 1;

      // BACK AT RATE B
      limit = $realtime + 2000.0;
      for (int lane = 0; lane < LANES; lane++) begin
        do begin
          read_status(lane, status);
        end while ((status[2] !== 1'b0 || status[3] !== 1'b1) && $realtime < limit);
        if (status[2] !== 1'b0 || status[3] !== 1'b1) begin
          error($sformatf("counter copy phase %0d: lane %0d STATUS %08x 2 us after the sample reset", phase, lane, status));
        end
      end
    end

    #(200);
    stop_traffic();
    disable_all();
    drain(500, 3000);
    read_counters();
    print_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      if (chunk_bad[lane] != 0 || drop_nobuf[lane] != 0) begin
        error($sformatf("lane %0d dropped: CHUNK_BAD %0d DROP_NOBUF %0d", lane, chunk_bad[lane], drop_nobuf[lane]));
      end
    end
    expect_message_count();
  endtask

  // ---------------------------------------------------------------------
  // ENABLE WRITES CLOSE TOGETHER
  // ---------------------------------------------------------------------

  // A read of a top register passes the lane's node without waking it, so it
  // spaces two lane writes by one ring cycle.
  function automatic void ring_spacer();
    int tag;
    tag = u_ring.post(0, 0, int'(MSG_COUNT), '0);
    ring_expect[tag % TAGS] = 1;
  endfunction

  // The AxC stops sending before the fall, so its open chunk holds only
  // samples sent before it. The fall must close that chunk, and the rise must
  // start the AxC at sample number 0 with a 32-sample first chunk.
  task automatic fall_rise(input int lane, input int axc, input int spacing, output int epoch);
    logic [11:0] mask;
    mask = enable_mirror[lane];
    send_mask[lane][axc] = 0;
    #(40);
    void'(lane_write(lane, ENABLE, {20'h0, mask & ~(12'h1 << axc)}));
    for (int i = 0; i < spacing; i++) begin
      ring_spacer();
    end
    void'(lane_write(lane, ENABLE, {20'h0, mask}));
    ring_sync();
    #(150);
    epoch = epoch_count[lane][axc];
    new_epoch(lane, axc, 0, 1, now_ps());
    send_mask[lane][axc] = 1;
    #(300);
  endtask

  // The AxC is disabled while its samples are offered. Between the rise and
  // the fall the lane accepts at least one of them (one every 8.1 ns at rate
  // A, against 10 ns between the writes), and the fall closes that chunk.
  task automatic rise_fall(input int lane, input int axc, input int spacing, output int epoch);
    logic [11:0] mask;
    mask = enable_mirror[lane];
    epoch = epoch_count[lane][axc];
    new_epoch(lane, axc, 48, 0, now_ps());
    void'(lane_write(lane, ENABLE, {20'h0, mask | (12'h1 << axc)}));
    for (int i = 0; i < spacing; i++) begin
      ring_spacer();
    end
    void'(lane_write(lane, ENABLE, {20'h0, mask}));
    ring_sync();
    #(450);
  endtask

  // A write returned with done clear is posted again together with every
  // write after it, so that the lane accepts the writes in the order written.
  task automatic post_in_order(input int lane, input logic [11:0] masks[3], output longint accepted_ps[3]);
    int tags[3];
    int next;
    int refused;
    next = 0;
    for (int round = 0; next < 3; round++) begin
      if (round == 20) begin
        error($sformatf("lane %0d ENABLE write %0d still refused after 20 posts", lane, next));
        return;
      end
      for (int k = next; k < 3; k++) begin
        tags[k] = lane_write(lane, ENABLE, {20'h0, masks[k]}, 2);
      end
      refused = 3;
      for (int k = next; k < 3; k++) begin
        u_ring.wait_tag(tags[k]);
        if (refused == 3 && u_ring.state[tags[k] % TAGS] == 2 && u_ring.result_done[tags[k] % TAGS]) begin
          accepted_ps[k] = longint'(u_ring.issue_time[tags[k] % TAGS] * 1000.0);
        end else if (refused == 3) begin
          refused = k;
        end
      end
      if (refused < 3) begin
        $display("  write %0d returned with done clear, posted again", refused);
      end
      next = refused;
    end
    ring_sync();
    $display("  writes accepted at %0.1f, %0.1f and %0.1f ns",
             real'(accepted_ps[0]) / 1000.0, real'(accepted_ps[1]) / 1000.0, real'(accepted_ps[2]) / 1000.0);
  endtask

  // The AxC keeps sending, so the old epoch may still take samples of the
  // new one's lead until the fall reaches the sample side. The rise acts at
  // most 14 ring cycles and one round after the epoch opens, about 18
  // samples at rate A, hence the lead of 24.
  task automatic fall_rise_fall(input int lane, input int axc, output int old_epoch, output int rise_epoch, output longint fall_ps);
    logic [11:0] masks[3];
    longint accepted_ps[3];
    masks[0] = enable_mirror[lane] & ~(12'h1 << axc);
    masks[1] = enable_mirror[lane];
    masks[2] = masks[0];
    old_epoch = epoch_count[lane][axc] - 1;
    rise_epoch = epoch_count[lane][axc];
    new_epoch(lane, axc, 24, 0, now_ps());
    epoch_overlap[lane][axc][rise_epoch] = 1;
    post_in_order(lane, masks, accepted_ps);
    fall_ps = accepted_ps[0];
  endtask

  // The third write goes out in each of the given number of ring cycles, so
  // that one copy of it lands right after the transfer that took the first
  // two, whether the wake handshake took 3 or 4 cycles. Copies that meet the
  // marks are refused, and those after the accepted one change nothing.
  task automatic post_repeated(input int lane, input logic [11:0] masks[3], input int repeats, output longint accepted_ps[3]);
    int tags[2];
    int copies[8];
    int accepted;
    for (int k = 0; k < 2; k++) begin
      tags[k] = lane_write(lane, ENABLE, {20'h0, masks[k]}, 2);
    end
    for (int r = 0; r < repeats; r++) begin
      copies[r] = lane_write(lane, ENABLE, {20'h0, masks[2]}, 2);
    end
    ring_sync();
    for (int k = 0; k < 2; k++) begin
      if (u_ring.state[tags[k] % TAGS] != 2 || !u_ring.result_done[tags[k] % TAGS]) begin
        error($sformatf("lane %0d ENABLE write %0d refused after a quiet ring", lane, k));
      end
      accepted_ps[k] = longint'(u_ring.issue_time[tags[k] % TAGS] * 1000.0);
    end
    accepted = -1;
    for (int r = repeats - 1; r >= 0; r--) begin
      if (u_ring.state[copies[r] % TAGS] == 2 && u_ring.result_done[copies[r] % TAGS]) begin
        accepted = r;
      end
    end
    if (accepted < 0) begin
      error($sformatf("lane %0d ENABLE write 2 refused in all %0d ring cycles", lane, repeats));
      accepted_ps[2] = now_ps();
      return;
    end
    accepted_ps[2] = longint'(u_ring.issue_time[copies[accepted] % TAGS] * 1000.0);
    $display("  third write accepted in ring cycle n+%0d, writes accepted at %0.1f, %0.1f and %0.1f ns", accepted + 2,
             real'(accepted_ps[0]) / 1000.0, real'(accepted_ps[1]) / 1000.0, real'(accepted_ps[2]) / 1000.0);
  endtask

  // Both rises start at sample number 0, so the second epoch is opened only
  // once the chunk of the first rise has arrived, right behind its last
  // sample. It must be open before the second rise's first chunk arrives, at
  // least 32 x 8.14 ns (A) or 32 x 16.3 ns (B) after the third write, so the
  // wait ends 240 or 480 ns after that write with or without the chunk.
  task automatic rise_fall_rise(input int lane, input int axc, input int repeats, output int first_epoch, output int second_epoch);
    logic [11:0] masks[3];
    longint accepted_ps[3];
    longint wait_ps;
    int boundary;
    masks[0] = enable_mirror[lane] | (12'h1 << axc);
    masks[1] = enable_mirror[lane];
    masks[2] = masks[0];
    first_epoch = epoch_count[lane][axc];
    new_epoch(lane, axc, 48, 0, now_ps());
    if (repeats > 1) begin
      post_repeated(lane, masks, repeats, accepted_ps);
    end else begin
      post_in_order(lane, masks, accepted_ps);
    end
    wait_ps = rate_b[lane] ? 480_000 : 240_000;
    while (epoch_message[lane][axc][first_epoch] == 0 && now_ps() < accepted_ps[2] + wait_ps) begin
      #(1);
    end

    boundary = log_count[lane][axc];
    if (epoch_message[lane][axc][first_epoch] != 0) begin
      for (int k = epoch_first[lane][axc][first_epoch]; k < log_count[lane][axc]; k++) begin
        if (log_hits[lane][axc][k] != 0) begin
          boundary = k + 1;
        end
      end
    end else begin
      while (boundary > epoch_first[lane][axc][first_epoch] && log_time[lane][axc][boundary - 1] >= accepted_ps[2]) begin
        boundary--;
      end
    end
    if (epoch_message[lane][axc][first_epoch] != 0) begin
      $display("  first rise's chunk arrived %0.1f ns after the third write, second epoch opened behind it, %0d samples after the first",
               real'(epoch_message[lane][axc][first_epoch] - accepted_ps[2]) / 1000.0, boundary - epoch_first[lane][axc][first_epoch]);
    end else begin
      $display("  no chunk of the first rise, second epoch opened at the third write, %0d samples after the first",
               boundary - epoch_first[lane][axc][first_epoch]);
    end
    second_epoch = epoch_count[lane][axc];
    new_epoch(lane, axc, log_count[lane][axc] - boundary + 16, 1, now_ps());
    epoch_first[lane][axc][second_epoch] = boundary;
  endtask

  // Samples of a lane sent from the given time on that never arrived
  function automatic int undelivered(input int lane, input longint from_ps);
    int count;
    count = 0;
    for (int axc = 0; axc < AXCS; axc++) begin
      for (int k = log_count[lane][axc] - 1; k >= 0 && log_time[lane][axc][k] >= from_ps; k--) begin
        if (log_hits[lane][axc][k] == 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // The AxC falls while silent, so its epoch ends with every sample
  // delivered. It is then offered again while disabled. The ring carries no
  // word for 1.5 us after the DROP_INPUT read, so that the lane's sample side
  // has gone to sleep when the next write arrives.
  task automatic quiet_fall(input int lane, input int axc, output int drops, output longint from_ps);
    logic [31:0] data;
    send_mask[lane][axc] = 0;
    #(40);
    void'(lane_write(lane, ENABLE, {20'h0, enable_mirror[lane] & ~(12'h1 << axc)}));
    ring_sync();
    #(150);
    ring_read(lane + 1, DROP_INPUT, data);
    drops = int'(data[15:0]);
    from_ps = now_ps();
    new_epoch(lane, axc, 0, 0, from_ps);
    send_mask[lane][axc] = 1;
    #(1500);
  endtask

  // A rise and a fall, then six writes of the fallen value, in eight
  // consecutive ring cycles. None of them may be refused. The writes are
  // posted 1 ns after the falling ring edge at which the ring master sends,
  // once the AxC's last slot lies the given number of lane cycles back, so
  // the first one leaves a ring cycle later with the slot at a known place.
  task automatic rise_fall_same(input int lane, input int axc, input int phase, output int epoch);
    logic [11:0] mask;
    int tags[8];
    int slots;
    slots = rate_b[lane] ? 12 : 8;
    mask = enable_mirror[lane];
    do begin
      @(negedge clk_ring);
      #(1);
    end while ((lane_cycle[lane] - axc) % slots != phase);
    epoch = epoch_count[lane][axc];
    new_epoch(lane, axc, 16, 0, now_ps());
    tags[0] = lane_write(lane, ENABLE, {20'h0, mask | (12'h1 << axc)});
    for (int i = 1; i < 8; i++) begin
      tags[i] = lane_write(lane, ENABLE, {20'h0, mask});
    end
    ring_sync();
    $display("  slot %0d lane cycles back, writes issued from %0.1f to %0.1f ns",
             phase, u_ring.issue_time[tags[0] % TAGS], u_ring.issue_time[tags[7] % TAGS]);
  endtask

  task automatic run_enable_pairs();
    int lanes[6] = '{0, 1, 2, 3, 0, 1};
    int axcs[6] = '{2, 2, 9, 5, 6, 6};
    int spacings[6] = '{0, 1, 2, 0, 0, 1};
    int epochs[6];
    int spacing;
    longint write_ps;
    int triple_epochs[4];
    longint fall_ps;
    int stop;
    int last;
    int quiet_epochs[4];
    int unused_drops;
    longint unused_from;
    int pulse_epochs[4];
    int quiet_drops[2];
    longint quiet_from[2];

    if ($value$plusargs("pair_spacing=%d", spacing)) begin
      spacings = '{spacing, spacing, spacing, spacing, spacing, spacing};
    end
    start_engine();
    write_header(48'h0200_0000_5a5a, 48'h0200_0000_5b5b, 16'h0200);
    switch_rate(2, 1, write_ps);
    switch_rate(3, 1, write_ps);
    for (int lane = 0; lane < LANES; lane++) begin
      send_mask[lane] = rate_b[lane] ? 12'hfff : 12'h0ff;
      for (int axc = 0; axc < AXCS; axc++) begin
        set_noise(lane, axc, 20, 1100 + 12 * lane + axc);
      end
      void'(lane_write(lane, ENABLE, {20'h0, lane < 2 ? 12'h0bf : 12'hfff}));
    end
    ring_sync();
    #(200);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axc = 0; axc < AXCS; axc++) begin
        if (send_mask[lane][axc]) begin
          new_epoch(lane, axc, 0, enable_mirror[lane][axc], now_ps());
        end
      end
      send_on[lane] = 1;
    end
    #(600);

    // WRITES 0 TO 2 RING CYCLES APART
    // The ring is idle for 300 ns before each pair, so the lane's ring side
    // has finished its last update when the first write arrives.
    for (int i = 0; i < 6; i++) begin
      #(300);
      $display("enable pair %0d: lane %0d AxC %0d %s, %0d ring cycles between the writes", i, lanes[i], axcs[i],
               i < 4 ? "fall then rise" : "rise then fall", spacings[i]);
      if (i < 4) begin
        fall_rise(lanes[i], axcs[i], spacings[i], epochs[i]);
      end else begin
        rise_fall(lanes[i], axcs[i], spacings[i], epochs[i]);
      end
    end

    // THREE CHANGES IN CONSECUTIVE RING CYCLES
    // The first two writes wake the sample side and the third meets the
    // wake handshake, so it may be refused and posted again.
    #(300);
    $display("enable triple 0: lane 0 AxC 4 fall, rise, fall");
    fall_rise_fall(0, 4, triple_epochs[0], triple_epochs[1], fall_ps);
    #(300);
    $display("enable triple 1: lane 1 AxC 6 rise, fall, rise");
    rise_fall_rise(1, 6, 1, triple_epochs[2], triple_epochs[3]);

    // RATE B AFTER A QUIET RING
    // The first two writes of each case reach the sleeping sample side in
    // one copy. The AxCs of lanes 2 and 3 are offered while disabled, and
    // from the DROP_INPUT read on every sample of those lanes that does not
    // arrive must be counted.
    #(300);
    $display("enable quiet 0: lane 2 AxC 4 rise, fall, rise after 1.5 us of quiet ring");
    quiet_fall(2, 4, quiet_drops[0], quiet_from[0]);
    rise_fall_rise(2, 4, 1, quiet_epochs[0], quiet_epochs[1]);

    // The retried third write above lands long after the round of the middle
    // value. Repeated in five ring cycles, one copy of it lands right after
    // the transfer instead, while the middle value may still stand. The wait
    // lets the second rise's 32-sample chunk fill before the next fall.
    #(700);
    $display("enable quiet 0: lane 2 AxC 4 rise, fall, rise with the third write in ring cycles n+2 to n+6");
    quiet_fall(2, 4, unused_drops, unused_from);
    rise_fall_rise(2, 4, 5, quiet_epochs[2], quiet_epochs[3]);

    // Whether the one slot is taken can depend on where it falls in the
    // round, so the rise and fall is written at four places of the slot, each
    // after 1.5 us of quiet ring.
    #(300);
    $display("enable quiet 1: lane 3 AxC 6 rise, fall and six writes of the fallen value after 1.5 us of quiet ring");
    quiet_fall(3, 6, quiet_drops[1], quiet_from[1]);
    for (int i = 0; i < 4; i++) begin
      if (i > 0) begin
        #(1500);
      end
      rise_fall_same(3, 6, 3 * i, pulse_epochs[i]);
    end

    #(400);
    stop_traffic();
    disable_all();
    drain(500, 3000);
    check_complete();
    for (int i = 0; i < 6; i++) begin
      int lane;
      int axc;
      lane = lanes[i];
      axc = axcs[i];
      if (epoch_message[lane][axc][epochs[i]] == 0) begin
        error($sformatf("enable pair %0d: lane %0d AxC %0d sent no chunk after the rise", i, lane, axc));
      end else if (epoch_lead_first[lane][axc][epochs[i]] != 0
                   || (i < 4 && epoch_lead_samples[lane][axc][epochs[i]] != 32)
                   || (i >= 4 && epoch_lead_samples[lane][axc][epochs[i]] >= 32)) begin
        error($sformatf("enable pair %0d: lane %0d AxC %0d first chunk after the rise starts at sample %0d with %0d samples",
                        i, lane, axc, epoch_lead_first[lane][axc][epochs[i]], epoch_lead_samples[lane][axc][epochs[i]]));
      end
    end

    // Fall, rise, fall: the old chunk ends at the first fall, and the middle
    // value drops the AxC's sample of that round.
    stop = epoch_first[0][4][triple_epochs[1]] + (epoch_offset[0][4][triple_epochs[1]] >= 0
                                                  ? epoch_offset[0][4][triple_epochs[1]] : epoch_dmax[0][4][triple_epochs[1]]);
    last = -1;
    for (int k = epoch_first[0][4][triple_epochs[0]]; k < stop; k++) begin
      if (log_hits[0][4][k] != 0) begin
        last = k;
      end
    end
    if (last >= 0) begin
      $display("enable triple 0: last sample of the old chunk sent %0.1f ns after the first fall, %0d not delivered before the rise's lead ends",
               real'(log_time[0][4][last] - fall_ps) / 1000.0, stop - last - 1);
    end
    if (last >= 0 && log_time[0][4][last] > fall_ps + ENABLE_REACH_PS) begin
      error($sformatf("enable triple 0: lane 0 AxC 4 chunk open at the first fall holds a sample sent %0.1f ns after the write",
                      real'(log_time[0][4][last] - fall_ps) / 1000.0));
    end
    if (epoch_message[0][4][triple_epochs[1]] == 0) begin
      error("enable triple 0: lane 0 AxC 4 sent no chunk after the rise");
    end else if (epoch_lead_first[0][4][triple_epochs[1]] != 0 || epoch_lead_samples[0][4][triple_epochs[1]] >= 32) begin
      error($sformatf("enable triple 0: lane 0 AxC 4 chunk after the rise starts at sample %0d with %0d samples",
                      epoch_lead_first[0][4][triple_epochs[1]], epoch_lead_samples[0][4][triple_epochs[1]]));
    end else begin
      $display("enable triple 0: rise chunk from sample 0 with %0d samples", epoch_lead_samples[0][4][triple_epochs[1]]);
    end
    if (epoch_message[0][4][triple_epochs[1]] != 0 && last + 1 >= stop) begin
      error("enable triple 0: lane 0 AxC 4 dropped no sample between the old chunk and the rise");
    end

    // Rise, fall, rise: two chunks from sample number 0.
    for (int i = 0; i < 2; i++) begin
      int epoch;
      epoch = triple_epochs[2 + i];
      if (epoch_message[1][6][epoch] == 0) begin
        error($sformatf("enable triple 1: lane 1 AxC 6 sent no chunk after rise %0d", i));
        continue;
      end
      $display("enable triple 1: rise %0d, first chunk from sample %0d with %0d samples, %0d leading samples dropped", i,
               epoch_lead_first[1][6][epoch], epoch_lead_samples[1][6][epoch], epoch_offset[1][6][epoch]);
      if (epoch_lead_first[1][6][epoch] != 0
          || (i == 0 && epoch_lead_samples[1][6][epoch] >= 32)
          || (i == 1 && epoch_lead_samples[1][6][epoch] != 32)) begin
        error($sformatf("enable triple 1: lane 1 AxC 6 first chunk after rise %0d starts at sample %0d with %0d samples",
                        i, epoch_lead_first[1][6][epoch], epoch_lead_samples[1][6][epoch]));
      end
    end

    // Rise, fall, rise at rate B: a short chunk, then dropped samples, then
    // a whole first chunk, each chunk from sample number 0.
    for (int j = 0; j < 2; j++) begin
      string name;
      name = j == 0 ? "retried" : "repeated";
      for (int i = 0; i < 2; i++) begin
        int epoch;
        epoch = quiet_epochs[2 * j + i];
        if (epoch_message[2][4][epoch] == 0) begin
          error($sformatf("enable quiet 0, %s: lane 2 AxC 4 sent no chunk after rise %0d", name, i));
          continue;
        end
        $display("enable quiet 0, %s: rise %0d, first chunk from sample %0d with %0d samples, %0d leading samples dropped", name, i,
                 epoch_lead_first[2][4][epoch], epoch_lead_samples[2][4][epoch], epoch_offset[2][4][epoch]);
        if (epoch_lead_first[2][4][epoch] != 0
            || (i == 0 && epoch_lead_samples[2][4][epoch] >= 32)
            || (i == 1 && epoch_lead_samples[2][4][epoch] != 32)) begin
          error($sformatf("enable quiet 0, %s: lane 2 AxC 4 first chunk after rise %0d starts at sample %0d with %0d samples",
                          name, i, epoch_lead_first[2][4][epoch], epoch_lead_samples[2][4][epoch]));
        end
      end
      if (epoch_message[2][4][quiet_epochs[2 * j]] != 0 && epoch_message[2][4][quiet_epochs[2 * j + 1]] != 0) begin
        int first_hit;
        int gap;
        last = -1;
        stop = j == 0 ? epoch_first[2][4][quiet_epochs[2]] : log_count[2][4];
        first_hit = stop;
        for (int k = epoch_first[2][4][quiet_epochs[2 * j]]; k < stop; k++) begin
          if (log_hits[2][4][k] != 0 && k < epoch_first[2][4][quiet_epochs[2 * j + 1]]) begin
            last = k;
          end
          if (log_hits[2][4][k] != 0 && k >= epoch_first[2][4][quiet_epochs[2 * j + 1]] && first_hit == stop) begin
            first_hit = k;
          end
        end
        gap = first_hit - last - 1;
        $display("enable quiet 0, %s: %0d samples not delivered between the two rises' chunks", name, gap);
        if (gap <= 0) begin
          error($sformatf("enable quiet 0, %s: lane 2 AxC 4 dropped no sample between the chunks of the two rises", name));
        end
      end
    end

    // Rise and fall: one sample slot at each place, closed by the fall.
    for (int i = 0; i < 4; i++) begin
      int epoch;
      int delivered;
      epoch = pulse_epochs[i];
      if (epoch_message[3][6][epoch] == 0) begin
        error($sformatf("enable quiet 1: lane 3 AxC 6 sent no chunk after the rise with its slot %0d lane cycles back", 3 * i));
        continue;
      end
      stop = i < 3 ? epoch_first[3][6][pulse_epochs[i + 1]] : log_count[3][6];
      delivered = 0;
      for (int k = epoch_first[3][6][epoch]; k < stop; k++) begin
        delivered += log_hits[3][6][k] != 0;
      end
      $display("enable quiet 1: slot %0d back, rise chunk from sample %0d with %0d samples, %0d samples delivered after the rise",
               3 * i, epoch_lead_first[3][6][epoch], epoch_lead_samples[3][6][epoch], delivered);
      if (epoch_lead_first[3][6][epoch] != 0 || epoch_lead_samples[3][6][epoch] >= 32) begin
        error($sformatf("enable quiet 1: lane 3 AxC 6 chunk after the rise with its slot %0d lane cycles back starts at sample %0d with %0d samples",
                        3 * i, epoch_lead_first[3][6][epoch], epoch_lead_samples[3][6][epoch]));
      end
      if (delivered != epoch_lead_samples[3][6][epoch]) begin
        error($sformatf("enable quiet 1: lane 3 AxC 6 delivered %0d samples after the rise with its slot %0d lane cycles back, %0d in its first chunk",
                        delivered, 3 * i, epoch_lead_samples[3][6][epoch]));
      end
    end

    read_counters();
    print_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      if (chunk_bad[lane] != 0 || drop_nobuf[lane] != 0 || drop_bad[lane] != 0) begin
        error($sformatf("lane %0d dropped: CHUNK_BAD %0d DROP_NOBUF %0d DROP_BAD %0d",
                        lane, chunk_bad[lane], drop_nobuf[lane], drop_bad[lane]));
      end
    end

    // DROP_INPUT AFTER THE QUIET CASES
    for (int i = 0; i < 2; i++) begin
      int lane;
      int counted;
      int missing;
      lane = 2 + i;
      counted = (drop_input[lane] - quiet_drops[i]) & 16'hffff;
      missing = undelivered(lane, quiet_from[i]);
      $display("enable quiet %0d: lane %0d DROP_INPUT grew by %0d, %0d samples not delivered", i, lane, counted, missing);
      if (counted != missing || counted == 0) begin
        error($sformatf("enable quiet %0d: lane %0d DROP_INPUT grew by %0d while %0d samples sent since %0.1f ns were not delivered",
                        i, lane, counted, missing, real'(quiet_from[i]) / 1000.0));
      end
    end
    expect_message_count();
    print_bits();
  endtask

  // ---------------------------------------------------------------------
  // OVERFLOW AND BACK-PRESSURE
  // ---------------------------------------------------------------------

  task automatic inject(input int lane, input int kind, input int count, input int axc = -1);
    for (int i = 0; i < count; i++) begin
      inject_kind[lane] = kind;
      inject_axc[lane] = axc;
      while (inject_kind[lane] != 0) begin
        #(5);
      end
      #($urandom_range(20, 60));
    end
  endtask

  task automatic run_overflow();
    int lost;
    int last_from;

    start_engine();
    write_header(48'h0200_0000_0a0a, 48'h0200_0000_0b0b, 16'h0040);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axc = 0; axc < 8; axc++) begin
        set_noise(lane, axc, 90, 10 * lane + axc);
      end
      send_mask[lane] = lane == 0 ? 12'h07f : 12'h0ff;
      void'(lane_write(lane, ENABLE, {20'h0, send_mask[lane]}));
    end
    ring_sync();
    #(200);
    for (int lane = 0; lane < LANES; lane++) begin
      new_epochs(lane, send_mask[lane], 0, 0);
      send_on[lane] = 1;
    end

    // INTERLEAVE ERRORS
    // Every enabled AxC is also repeated in the last cycle of its spacing,
    // 7 after it, where a spacing counter one short would take the sample.
    fork
      begin
        inject(0, 1, 4);
        inject(0, 2, 4);
        inject(0, 3, 4, 7);
        inject_gap[0] = 7;
        for (int axc = 0; axc < 7; axc++) begin
          inject(0, 1, 1, axc);
        end
      end
      begin
        inject(1, 2, 4);
        inject_gap[1] = 7;
        for (int axc = 0; axc < 8; axc++) begin
          inject(1, 1, 1, axc);
        end
      end
      begin
        inject_gap[2] = 7;
        for (int axc = 0; axc < 8; axc++) begin
          inject(2, 1, 1, axc);
        end
      end
      begin
        inject_gap[3] = 7;
        for (int axc = 0; axc < 8; axc++) begin
          inject(3, 1, 1, axc);
        end
      end
    join

    // BACK-PRESSURE
    u_eth.hold_low = 1;
    #(1200);
    u_eth.hold_low = 0;
    #(250);
    u_eth.hold_low = 1;
    #(700);
    u_eth.ready_percent = 60;
    u_eth.hold_low = 0;

    // NEAR WORST-CASE CODING
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axc = 0; axc < 8; axc++) begin
        set_noise(lane, axc, 32767, 10 * lane + axc + 100);
      end
    end
    #(900);

    stop_traffic();
    disable_all();
    drain(600, 4000);

    // LAST MESSAGES
    // One short chunk of every AxC after the overload shows the final
    // SEQ_ID, so that every chunk lost at the top leaves a visible gap.
    // Lane 1 AxC 0 sends a quarter-rate tone clipped at both rails, so that
    // I reaches -32768, the one value of category 16.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axc = 0; axc < 8; axc++) begin
        set_noise(lane, axc, 20, 10 * lane + axc + 200);
      end
      send_limit[lane] = 32;
      void'(lane_write(lane, ENABLE, {20'h0, send_mask[lane]}));
    end
    set_tone(1, 0, 40000, 0.25, 0, 0);
    ring_sync();
    #(150);
    last_from = framed_order.size();
    for (int lane = 0; lane < LANES; lane++) begin
      new_epochs(lane, send_mask[lane], 0, 1);
      send_on[lane] = 1;
    end
    #(400);
    stop_traffic();
    disable_all();
    drain(600, 3000);
    check_complete();
    read_counters();
    print_counters();

    // These chunks are all urgent and close within a few cycles, with no
    // chunk open behind them, so every score ties. Once the framer has
    // taken its first two, it must take the rest in order of 12 x L + a.
    if (framed_order.size() - last_from != 31) begin
      error($sformatf("%0d last messages, expected 31", framed_order.size() - last_from));
    end
    for (int i = last_from + 3; i < framed_order.size(); i++) begin
      if (framed_order[i] <= framed_order[i - 1]) begin
        error($sformatf("framer took lane %0d AxC %0d after lane %0d AxC %0d, though their scores tie",
                        framed_order[i] / 12, framed_order[i] % 12, framed_order[i - 1] / 12, framed_order[i - 1] % 12));
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      lost = 0;
      for (int axc = 0; axc < AXCS; axc++) begin
        if (seq_max[lane][axc] >= 0) begin
          lost += seq_max[lane][axc] + 1 - message_count[lane][axc];
        end
      end
      $display("lane %0d: %0d chunks lost at the top by SEQ_ID gaps", lane, lost);
      if (lost != drop_nobuf[lane] + drop_bad[lane]) begin
        error($sformatf("lane %0d lost %0d chunks, DROP_NOBUF %0d + DROP_BAD %0d", lane, lost, drop_nobuf[lane], drop_bad[lane]));
      end
      if (drop_bad[lane] > chunk_bad[lane]) begin
        error($sformatf("lane %0d DROP_BAD %0d exceeds CHUNK_BAD %0d with no reset", lane, drop_bad[lane], chunk_bad[lane]));
      end
    end
    if (injected[0] != 19 || injected[1] != 12 || injected[2] != 8 || injected[3] != 8) begin
      error($sformatf("interleave errors sent %0d %0d %0d %0d, planned 19 12 8 8", injected[0], injected[1], injected[2], injected[3]));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (drop_input[lane] != injected[lane]) begin
        error($sformatf("lane %0d DROP_INPUT %0d, interleave errors sent %0d", lane, drop_input[lane], injected[lane]));
      end
    end
    if (drop_queue != 0) begin
      error($sformatf("DROP_QUEUE %0d with no egress restart", drop_queue));
    end
    if (drop_nobuf[0] + drop_nobuf[1] + drop_nobuf[2] + drop_nobuf[3] == 0) begin
      error("no chunk was dropped for want of a half-buffer under back-pressure");
    end
    $display("FIGURE drop_nobuf %0d", drop_nobuf[0] + drop_nobuf[1] + drop_nobuf[2] + drop_nobuf[3]);
    $display("FIGURE drop_bad %0d", drop_bad[0] + drop_bad[1] + drop_bad[2] + drop_bad[3]);
    $display("FIGURE chunk_bad %0d", chunk_bad[0] + chunk_bad[1] + chunk_bad[2] + chunk_bad[3]);
    expect_message_count();
    print_bits();
  endtask

  // ---------------------------------------------------------------------
  // REVIEW CASES
  // ---------------------------------------------------------------------

  // 31 AxCs at about 10 bits per sample close together while one AxC at
  // about 45 bits per sample closes a chunk every 350 ns.
  task automatic run_framer();
    start_engine();
    write_header(48'h0200_0000_0c0c, 48'h0200_0000_0d0d, 16'h0080);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axc = 0; axc < 8; axc++) begin
        set_noise(lane, axc, 6, 30 * lane + axc);
      end
      send_mask[lane] = 12'h0ff;
      void'(lane_write(lane, ENABLE, 32'h0ff));
    end
    set_noise(2, 5, 6000, 999);
    ring_sync();
    #(200);
    for (int lane = 0; lane < LANES; lane++) begin
      new_epochs(lane, send_mask[lane], 0, 1);
      send_on[lane] = 1;
    end
    // Past the second close of the slow AxCs (32 + 192 samples) and its burst.
    #(2700);
    stop_traffic();
    disable_all();
    drain(500, 3000);
    check_complete();
    read_counters();
    print_counters();
    expect_no_drops(4'hf);
    expect_message_count();
    $display("lane 2 AxC 5: %0d messages", message_count[2][5]);
    print_bits();

    // LONG EPOCH
    // One AxC runs alone past sample number 32,768, so that the top bit of
    // the 16-bit sample number is used. This takes about 270 us at rate A.
    for (int lane = 0; lane < LANES; lane++) begin
      send_mask[lane] = '0;
    end
    set_noise(0, 5, 3, 77);
    send_mask[0] = 12'h020;
    send_limit[0] = 33_100;
    void'(lane_write(0, ENABLE, 32'h020));
    ring_sync();
    #(200);
    new_epochs(0, send_mask[0], 0, 1);
    send_on[0] = 1;
    while (epoch_sent(0, 5) == 0) begin
      #(1);
    end

    // STEP CHANGES AT CHUNK STARTS
    // At this level every chunk but the first holds 192 samples, so the start
    // of each is known. Around every start the step flips in 24 ring cycles
    // in a row, so that in some chunks a change reaches the sample side in
    // the very cycle of the first sample. The latency from the ring master
    // to the sample side is not seen at the ports, so the burst starts 200 ns
    // ahead and covers latencies up to 200 ns. A chunk must code all its
    // samples with the one step of its header.
    begin
      realtime first_ns;
      realtime target;
      first_ns = real'(log_time[0][5][epoch_first[0][5][epoch_count[0][5] - 1]]) / 1000.0;
      for (int chunk = 1; chunk < 172; chunk++) begin
        target = first_ns + real'(32 + 192 * chunk) * 16.0 * sa_half - 200.0;
        if (target > $realtime) begin
          #(target - $realtime);
        end
        for (int flip = 0; flip < 24; flip++) begin
          void'(lane_write(0, STEP + 8'd5, 32'(flip % 2)));
        end
      end
    end
    while (epoch_sent(0, 5) < send_limit[0]) begin
      #(100);
    end
    #(20);
    stop_traffic();
    disable_all();
    drain(500, 3000);
    check_complete();
    $display("lane 0 AxC 5: %0d samples in one epoch", epoch_sent(0, 5));
  endtask

  // The same signal on every lane at about 21 bits per sample, with single
  // AxCs disabled and enabled again at random points in a chunk.
  task automatic cycle_axc(input int lane, input int axc, input int step);
    send_mask[lane][axc] = 0;
    #(12);
    void'(lane_write(lane, ENABLE, {20'h0, send_mask[lane]}));
    ring_sync();
    #($urandom_range(20, 200));
    void'(lane_write(lane, STEP + 8'(axc), 32'(step)));
    void'(lane_write(lane, ENABLE, {20'h0, send_mask[lane] | (12'h1 << axc)}));
    ring_sync();
    #(100);
    new_epoch(lane, axc, 0, 1, now_ps());
    send_mask[lane][axc] = 1;
  endtask

  task automatic run_same_signal();
    longint write_ps;
    longint released_ps;
    int bad_before[LANES];
    start_engine();
    write_header(48'h0200_0000_0e0e, 48'h0200_0000_0f0f, 16'h00c0);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axc = 0; axc < 8; axc++) begin
        set_noise(lane, axc, 90, 700 + axc);
      end
      send_mask[lane] = 12'h0ff;
      void'(lane_write(lane, ENABLE, 32'h0ff));
    end
    ring_sync();
    #(200);
    for (int lane = 0; lane < LANES; lane++) begin
      new_epochs(lane, send_mask[lane], 0, 1);
      send_on[lane] = 1;
    end
    #($urandom_range(500, 800));
    cycle_axc(1, 3, 2);
    #($urandom_range(100, 400));
    cycle_axc(3, 6, 1);
    #($urandom_range(100, 400));
    cycle_axc(0, 0, 3);
    #(600);
    stop_traffic();
    disable_all();
    drain(500, 3000);
    check_complete();
    read_counters();
    print_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      $display("FIGURE drops_lane%0d %0d", lane, drop_nobuf[lane] + drop_bad[lane] + chunk_bad[lane]);
    end
    expect_no_drops(4'hf);
    expect_message_count();

    // CHUNKS STARTED IN A CORE RESET
    // AxC 4 of every lane is enabled but silent, and starts sending 40 ns
    // into a core reset alone. Its first chunk is open during the FIFO
    // restart and must be lost; the chunks after it must arrive.
    for (int lane = 0; lane < LANES; lane++) begin
      set_noise(lane, 4, 2, 950 + lane);
      void'(lane_write(lane, ENABLE, 32'h010));
    end
    ring_sync();
    #(100);
    seq_check = 0;
    core_reset_from.push_back(now_ps());
    rst_core_n = 0;
    #(40);
    for (int lane = 0; lane < LANES; lane++) begin
      send_mask[lane] = 12'h010;
      new_epoch(lane, 4, 0, 0, now_ps());
      send_on[lane] = 1;
    end
    #(RESET_NS - 40.0);
    rst_core_n = 1;
    core_reset_to.push_back(now_ps());
    released_ps = now_ps();
    #(60);
    clear_seq();
    seq_check = 1;
    #(700);
    stop_traffic();
    disable_all();
    drain(500, 3000);
    for (int lane = 0; lane < LANES; lane++) begin
      int e;
      e = epoch_count[lane][4] - 1;
      if (log_hits[lane][4][epoch_first[lane][4][e] + 40] == 0) begin
        error($sformatf("lane %0d AxC 4: sample 40, in the second chunk after the core reset, never delivered", lane));
      end
    end
    check_core_abort("AxC 4 core", 4'hf, chunk_bad, released_ps);

    // SHORT CHUNKS
    // Every lane moves to rate B, so that all 12 AxCs are in use, and fills
    // both half-buffers of every AxC at step 0. Then every AxC sends two
    // chunks of about four samples, each at a new step and coefficient set
    // and closed by a disable. Such a chunk fits in its closing entry alone,
    // which must carry the whole header.
    for (int lane = 0; lane < LANES; lane++) begin
      switch_rate(lane, 1, write_ps);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axc = 0; axc < AXCS; axc++) begin
        set_noise(lane, axc, 90, 800 + 12 * lane + axc);
        void'(lane_write(lane, STEP + 8'(axc), 32'h0));
      end
      void'(lane_write(lane, ENABLE, 32'hfff));
    end
    ring_sync();
    #(100);
    for (int lane = 0; lane < LANES; lane++) begin
      send_mask[lane] = 12'hfff;
      new_epochs(lane, 12'hfff, 0, 1);
      send_on[lane] = 1;
    end
    #(1000);
    stop_traffic();
    disable_all();
    drain(300, 3000);
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int axc = 0; axc < AXCS; axc++) begin
          set_noise(lane, axc, 100, 900 + 12 * lane + axc + 48 * round);
          write_coef(lane, axc, 6 - round, 8000, 0, 0);
          void'(lane_write(lane, STEP + 8'(axc), 32'(5 + lane + round)));
        end
        void'(lane_write(lane, ENABLE, 32'hfff));
      end
      ring_sync();
      #(100);
      for (int lane = 0; lane < LANES; lane++) begin
        send_mask[lane] = 12'hfff;
        new_epochs(lane, 12'hfff, 0, 1);
        send_on[lane] = 1;
      end
      #(60);
      stop_traffic();
      disable_all();
      drain(300, 3000);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int axc = 0; axc < AXCS; axc++) begin
          if (epoch_message[lane][axc][epoch_count[lane][axc] - 1] == 0) begin
            error($sformatf("lane %0d AxC %0d: no message of the short chunk", lane, axc));
          end
        end
      end
    end

    // CLOSES IN A CORE RESET
    // Every AxC is disabled at the start of a core reset, so its chunk closes
    // while the lane FIFO restarts and the closing entry is refused. A
    // refused close ends the chunk, so the chunks sent after the reset must
    // all arrive.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axc = 0; axc < AXCS; axc++) begin
        set_noise(lane, axc, 90, 1000 + 12 * lane + axc);
      end
      void'(lane_write(lane, ENABLE, 32'hfff));
    end
    ring_sync();
    #(100);
    for (int lane = 0; lane < LANES; lane++) begin
      send_mask[lane] = 12'hfff;
      new_epochs(lane, 12'hfff, 0, 0);
      send_on[lane] = 1;
    end
    read_chunk_bad(bad_before);
    #(300);
    seq_check = 0;
    core_reset_from.push_back(now_ps());
    rst_core_n = 0;
    stop_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      void'(lane_write(lane, ENABLE, 32'h0));
    end
    #(RESET_NS - 20.0);
    rst_core_n = 1;
    core_reset_to.push_back(now_ps());
    released_ps = now_ps();
    ring_sync();
    #(60);
    clear_seq();
    seq_check = 1;
    drain(300, 3000);
    for (int lane = 0; lane < LANES; lane++) begin
      void'(lane_write(lane, ENABLE, 32'hfff));
    end
    ring_sync();
    #(100);
    for (int lane = 0; lane < LANES; lane++) begin
      new_epochs(lane, 12'hfff, 0, 1);
      send_on[lane] = 1;
    end
    #(300);
    stop_traffic();
    disable_all();
    drain(300, 3000);
    check_complete();
    check_core_abort("closing core", 4'hf, bad_before, released_ps);
    print_bits();
  endtask

  // ---------------------------------------------------------------------
  // LANE FIFO
  // ---------------------------------------------------------------------

  // AxC a of lane L uses bank set (a + L) mod 3 at rate A. Set 0 holds AxCs
  // 0, 3 and 6 of lanes 0 and 3, AxCs 2 and 5 of lane 1 and AxCs 1, 4 and 7
  // of lane 2.
  function automatic logic [11:0] set_axcs(input int lane, input int set);
    logic [11:0] mask;
    mask = '0;
    for (int axc = 0; axc < 8; axc++) begin
      mask[axc] = (axc + lane) % 3 == set;
    end
    return mask;
  endfunction

  int fifo_worst_set = 0;                   // bank set of the fifo_worst AxCs
  int odd_lead = 0;                         // lane cycles by which lanes 1 and 3 lead
  int upper_lead = 0;                       // lane cycles by which lanes 2 and 3 lead

  // The lead of the odd lanes that lost the most entries over a sweep of 0
  // to 300 lane cycles in every bank set.
  localparam int WORST_LEAD = 207;
  localparam int WORST_LEAD_SET = 1;

  // A lane that leads by N lane cycles starts N cycles early and counts its
  // slots N cycles ahead, so each of its samples comes exactly N cycles
  // before the same sample of a lane without a lead. Starts are taken at a
  // rising edge because the sources drive at the falling one.
  task automatic start_led_lanes();
    int lead[LANES];
    int most;
    most = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lead[lane] = (lane % 2) * odd_lead + (lane / 2) * upper_lead;
      lane_cycle[lane] += lead[lane];
      most = lead[lane] > most ? lead[lane] : most;
    end
    if (most > 0) begin
      $display("fifo_worst: lanes lead by %0d %0d %0d %0d lane cycles", lead[0], lead[1], lead[2], lead[3]);
      @(posedge clk_sa);
    end
    for (int cycle = most; cycle >= 0; cycle--) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lead[lane] == cycle) begin
          new_epochs(lane, send_mask[lane], 0, 1);
          send_on[lane] = 1;
        end
      end
      if (cycle > 0) begin
        @(posedge clk_sa);
      end
    end
  endtask

  // Only the AxCs of one set run, all with one signal of about 56 bits per
  // sample, so a lane with three of them writes 0.32 entries per ns, the
  // envelope's rate. Their chunks close together, the framer reads the set
  // in back-to-back messages, and after each read every lane's head wants
  // the same word index, because the word indices of all chunks move in
  // step.
  task automatic run_fifo_worst();
    $display("fifo_worst: bank set %0d", fifo_worst_set);
    start_engine();
    write_header(48'h0200_0000_1a1a, 48'h0200_0000_1b1b, 16'h0100);
    for (int lane = 0; lane < LANES; lane++) begin
      send_mask[lane] = set_axcs(lane, fifo_worst_set);
      for (int axc = 0; axc < 8; axc++) begin
        set_wide(lane, axc, 4096, 500);
      end
      void'(lane_write(lane, ENABLE, {20'h0, send_mask[lane]}));
    end
    ring_sync();
    #(200);
    start_led_lanes();
    #(3000);
    stop_traffic();
    disable_all();
    drain(500, 3000);
    check_complete();
    read_counters();
    print_counters();
    expect_no_drops(4'hf);
    expect_message_count();
    print_bits();
  endtask

  // Lane 2 sends all eight AxCs in bursts of 250 to 400 ns, each closed by
  // a disable, while AxCs 0 to 7 of the other lanes keep the banks and the
  // framer busy. Lane 2's entries then wait for full bank queues, and the
  // eight closing entries of a burst need more fences than the crossbar
  // keeps, so an entry can still be offered at lane 2's FIFO output after
  // the write side has seen the FIFO empty. The lane's core clock must stay
  // on until it is taken. Every sample of a burst must arrive
  // before lane 2 sends again, because its closing entries need nothing more
  // from the lane.
  localparam int STOP_BURSTS = 16;
  localparam realtime STOP_DELIVERY_NS = 1000.0;

  task automatic wait_lane_delivered(input int lane, input realtime timeout, output int missing);
    realtime limit;
    limit = $realtime + timeout;
    do begin
      #(10);
      missing = 0;
      for (int axc = 0; axc < AXCS; axc++) begin
        int e;
        e = epoch_count[lane][axc] - 1;
        if (!send_mask[lane][axc] || e < 0) begin
          continue;
        end
        for (int k = epoch_first[lane][axc][e]; k < log_count[lane][axc]; k++) begin
          missing += log_hits[lane][axc][k] == 0;
        end
      end
    end while (missing > 0 && $realtime < limit);
  endtask

  task automatic run_fifo_stop();
    int missing;
    realtime stop_ns;

    start_engine();
    write_header(48'h0200_0000_4a4a, 48'h0200_0000_4b4b, 16'h01c0);
    for (int lane = 0; lane < LANES; lane++) begin
      send_mask[lane] = 12'h0ff;
      for (int axc = 0; axc < 8; axc++) begin
        if (lane == 2) begin
          set_noise(lane, axc, 500, 800 + axc);
        end else begin
          set_noise(lane, axc, 60, 900 + axc + 12 * lane);
        end
      end
      void'(lane_write(lane, ENABLE, {20'h0, send_mask[lane]}));
    end
    ring_sync();
    #(200);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 2) begin
        new_epochs(lane, send_mask[lane], 0, 1);
        send_on[lane] = 1;
      end
    end
    #(300);

    // BURSTS OF LANE 2
    for (int burst = 0; burst < STOP_BURSTS; burst++) begin
      new_epochs(2, send_mask[2], 0, 1);
      send_on[2] = 1;
      #($urandom_range(250, 400));
      send_on[2] = 0;
      void'(lane_write(2, ENABLE, 32'h0));
      ring_sync();
      stop_ns = $realtime;
      wait_lane_delivered(2, STOP_DELIVERY_NS, missing);
      if (missing > 0) begin
        error($sformatf("lane 2 burst %0d: %0d samples not delivered %0.0f ns after the disable", burst, missing, STOP_DELIVERY_NS));
      end else begin
        $display("lane 2 burst %0d delivered %0.1f ns after the disable", burst, $realtime - stop_ns);
      end
      void'(lane_write(2, ENABLE, {20'h0, send_mask[2]}));
      ring_sync();
      #(200);
    end

    stop_traffic();
    disable_all();
    drain(500, 3000);
    check_complete();
    read_counters();
    print_counters();
    expect_no_drops(4'hf);
    expect_message_count();
    print_bits();
  endtask

  // Every AxC of the block sends one random walk, at step 3 with c1 = 1.0 on
  // the lanes at rate B (15.4 coded bits a sample, 21.3 with padding, as
  // chunks close at 96 samples) and at steps 4 and 5 on lanes at rate A
  // (11 to 13 bits). That is inside the envelope. The AxCs of a lane fill
  // their chunks in step, so all of them want one bank position in a burst
  // and close together, and the lane's queue for that position is shared by
  // the three sets while a framer read holds one of them. The rates of lanes
  // 0 to 3 are BBBB in fifo_same, ABAB in fifo_same_mixed and AAAA in
  // fifo_same_a, and +fifo_rates overrides them. +fifo_rounds sets the
  // rounds, each with a new walk and new lane starts, and +fifo_round_ns
  // their length.
  task automatic run_fifo_same(input string rates);
    int rounds;
    int round_ns;
    int start_ns[LANES];
    longint write_ps;

    rounds = 20;
    round_ns = 5000;
    if ($value$plusargs("fifo_rates=%s", rates)) begin
      if (rates.len() != LANES) begin
        error($sformatf("fifo_rates %s does not give four lanes", rates));
        rates = "BBBB";
      end
    end
    if ($value$plusargs("fifo_rounds=%d", rounds)) begin
    end
    if ($value$plusargs("fifo_round_ns=%d", round_ns)) begin
    end
    $display("fifo_same: rates %s, %0d rounds of %0d ns", rates, rounds, round_ns);
    start_engine();
    write_header(48'h0200_0000_6a6a, 48'h0200_0000_6b6b, 16'h0240);
    for (int lane = 0; lane < LANES; lane++) begin
      if (rates[lane] == "B") begin
        switch_rate(lane, 1, write_ps);
      end
      send_mask[lane] = rate_b[lane] ? 12'hfff : 12'h0ff;
      for (int axc = 0; axc < AXCS; axc++) begin
        set_walk(lane, axc);
        write_coef(lane, axc, 3, 16384, 0, 0);
        void'(lane_write(lane, STEP + 8'(axc), rate_b[lane] ? 32'h3 : 32'(4 + lane / 2 % 2)));
      end
    end
    ring_sync();

    for (int round = 0; round < rounds; round++) begin
      new_walk(256);
      for (int lane = 0; lane < LANES; lane++) begin
        void'(lane_write(lane, ENABLE, {20'h0, send_mask[lane]}));
      end
      ring_sync();
      #(100);

      // Each lane starts at its own time in the first 600 ns, so that one
      // lane's burst of closes meets the framer reading other lanes' chunks.
      for (int lane = 0; lane < LANES; lane++) begin
        start_ns[lane] = $urandom_range(0, 600);
      end
      $display("fifo_same round %0d: lanes start at %0d %0d %0d %0d ns", round, start_ns[0], start_ns[1], start_ns[2], start_ns[3]);
      for (int waited = 0; waited <= 600; waited++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (start_ns[lane] == waited) begin
            new_epochs(lane, send_mask[lane], 0, 1);
            send_on[lane] = 1;
          end
        end
        #(1);
      end
      #(round_ns - 600);
      stop_traffic();
      disable_all();
      drain(300, 3000);
    end

    check_complete();
    read_counters();
    print_counters();
    expect_no_drops(4'hf);
    expect_message_count();
    print_bits();
  endtask

  // Lane 0 runs at rate B and codes all twelve AxCs in category 15 (58 bits
  // per sample, 0.67 entries per ns, twice the envelope) while lanes 1 to 3
  // send AxCs 0 to 3 at about 10 bits per sample, so lane 0 loses entries and
  // the others must lose nothing. Rate B brings in AxCs 8 to 11, whose state
  // exists apart from the others in the lane.
  //
  // At 1 GHz the FIFO's reader takes up to 1 entry per ns, more than any lane
  // can write, and the crossbar keeps pace, so clk_core is slowed to 1.6 ns
  // (0.625 entries per ns) while lane 0 sends. The framer slows with it, and
  // the light load of lanes 1 to 3 leaves it room.
  localparam realtime FILL_PERIOD_NS = 1.6;

  task automatic run_fifo_fill();
    int lost;
    int gaps;
    int late;
    int cut[AXCS];
    longint write_ps;
    realtime nominal_half;

    start_engine();
    write_header(48'h0200_0000_2a2a, 48'h0200_0000_2b2b, 16'h0140);
    switch_rate(0, 1, write_ps);
    for (int lane = 0; lane < LANES; lane++) begin
      send_mask[lane] = lane == 0 ? 12'hfff : 12'h00f;
      for (int axc = 0; axc < AXCS; axc++) begin
        if (lane == 0) begin
          set_wide(lane, axc, 16384, 600);
        end else begin
          set_noise(lane, axc, 6, 600 + 12 * lane + axc);
        end
      end
      void'(lane_write(lane, ENABLE, {20'h0, send_mask[lane]}));
    end
    ring_sync();
    #(200);

    // SLOW READER
    nominal_half = core_half;
    core_half = FILL_PERIOD_NS / 2.0;
    $display("fifo_fill: clk_core at %0.2f ns from %0.1f ns", FILL_PERIOD_NS, $realtime);
    #(20);
    for (int lane = 0; lane < LANES; lane++) begin
      new_epochs(lane, send_mask[lane], 0, lane != 0);
      send_on[lane] = 1;
    end
    #(3000);

    // DISABLE UNDER LOAD
    // Lane 0 is disabled while its samples still flow and its FIFO is full,
    // so that closing entries are lost too. Samples that reach the lane
    // after the write has acted are dropped at its input.
    late = 0;
    for (int axc = 0; axc < AXCS; axc++) begin
      cut[axc] = log_count[0][axc];
      late -= log_count[0][axc];
    end
    void'(lane_write(0, ENABLE, 32'h0));
    ring_sync();
    for (int axc = 0; axc < AXCS; axc++) begin
      late += log_count[0][axc];
    end
    stop_traffic();
    disable_all();
    drain(500, 3000);
    core_half = nominal_half;
    $display("fifo_fill: clk_core at %0.2f ns from %0.1f ns", 2.0 * core_half, $realtime);

    // LAST MESSAGES
    // A short chunk of every AxC of lane 0 shows the final SEQ_ID, so that a
    // chunk whose closing entry was lost leaves a visible gap.
    for (int axc = 0; axc < AXCS; axc++) begin
      set_noise(0, axc, 20, 650 + axc);
    end
    send_limit[0] = 32;
    void'(lane_write(0, ENABLE, 32'hfff));
    ring_sync();
    #(150);
    new_epochs(0, send_mask[0], 0, 1);
    send_on[0] = 1;
    #(400);
    stop_traffic();
    disable_all();
    drain(500, 3000);
    check_complete();
    read_counters();
    print_counters();

    // LOSS ON LANE 0
    // Each chunk that lost an entry is counted once at the lane and dropped
    // once at the top, and no other chunk of lane 0 may go missing.
    lost = 0;
    for (int axc = 0; axc < AXCS; axc++) begin
      if (seq_max[0][axc] >= 0) begin
        lost += seq_max[0][axc] + 1 - message_count[0][axc];
      end
    end
    gaps = 0;
    for (int axc = 0; axc < AXCS; axc++) begin
      bit missing;
      missing = 0;
      for (int k = 0; k < cut[axc]; k++) begin
        if (log_hits[0][axc][k] == 0 && !missing) begin
          gaps++;
        end
        missing = log_hits[0][axc][k] == 0;
      end
    end
    $display("lane 0: %0d chunks lost by SEQ_ID gaps, %0d runs of samples never delivered before the disable", lost, gaps);
    if (chunk_bad[0] == 0) begin
      error("lane 0 FIFO refused no entry: CHUNK_BAD 0");
    end
    if (drop_bad[0] != chunk_bad[0]) begin
      error($sformatf("lane 0 DROP_BAD %0d, CHUNK_BAD %0d", drop_bad[0], chunk_bad[0]));
    end
    if (lost != drop_bad[0] + drop_nobuf[0]) begin
      error($sformatf("lane 0 lost %0d chunks, DROP_NOBUF %0d + DROP_BAD %0d", lost, drop_nobuf[0], drop_bad[0]));
    end
    if (gaps == 0 || gaps > drop_bad[0]) begin
      error($sformatf("lane 0: %0d runs of samples never delivered for %0d chunks dropped", gaps, drop_bad[0]));
    end
    if (drop_nobuf[0] != 0) begin
      error($sformatf("lane 0 DROP_NOBUF %0d", drop_nobuf[0]));
    end
    if (drop_input[0] > late) begin
      error($sformatf("lane 0 DROP_INPUT %0d, but only %0d samples were sent after the disable", drop_input[0], late));
    end
    expect_no_drops(4'he);
    expect_message_count();
    $display("FIGURE fifo_fill_chunk_bad %0d", chunk_bad[0]);
    print_bits();
  endtask

  // ---------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------

  initial begin
    real period;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("bank_set=%d", fifo_worst_set)) begin
      if (fifo_worst_set < 0 || fifo_worst_set > 2) begin
        error($sformatf("bank set %0d does not exist", fifo_worst_set));
      end
    end
    if ($value$plusargs("odd_lead=%d", odd_lead)) begin
      if (odd_lead < 0) begin
        error($sformatf("odd lanes cannot lead by %0d cycles", odd_lead));
        odd_lead = 0;
      end
    end
    if ($value$plusargs("upper_lead=%d", upper_lead)) begin
      if (upper_lead < 0) begin
        error($sformatf("upper lanes cannot lead by %0d cycles", upper_lead));
        upper_lead = 0;
      end
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_half = period / 2.0;
    end
    void'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++) begin
      smp_tvalid[lane] = 0;
      smp_tdata[lane] = '0;
      smp_tuser[lane] = '0;
      rate_b[lane] = 0;
      send_on[lane] = 0;
      lane_cycle[lane] = 0;
      inject_kind[lane] = 0;
      inject_gap[lane] = 3;
      idle_offer[lane] = 0;
    end
    $display("run %s, seed %0d", test_name, seed);

    started = 1;
    wait (done);

    $display("FIGURE cycles %0d", longint'($realtime / (2.0 * core_half)));
    errors += u_ring.errors + u_eth.errors;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // RUNS
  // Each run is its own process, so that the simulator compiles it apart
  // from the others.
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_case("workload_a", "lane_samples_per_cycle");
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload_b") begin
      run_case("workload_b", "lane_samples_per_cycle_b");
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "tables") begin
      run_case("tables", "delivered_fraction_tables");
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "lowlevel") begin
      run_case("lowlevel", "lane_samples_per_cycle_lowlevel");
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "switch") begin
      run_switch();
      run_fifo_stop();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      run_resets();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "config") begin
      run_config();
      run_config_sparse();
      run_enable_pairs();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "overflow") begin
      run_overflow();
      run_fifo_fill();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "framer") begin
      run_framer();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "same_signal") begin
      run_same_signal();
      run_fifo_worst();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "config_sparse") begin
      run_config_sparse();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "fifo_same") begin
      run_fifo_same("BBBB");
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "fifo_same_mixed") begin
      run_fifo_same("ABAB");
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "fifo_same_a") begin
      run_fifo_same("AAAA");
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "counter_copy") begin
      run_counter_copy();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "enable_pairs") begin
      run_enable_pairs();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "fifo_worst") begin
      run_fifo_worst();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "fifo_lead") begin
      if (!$test$plusargs("odd_lead=")) begin
        odd_lead = WORST_LEAD;
      end
      if (!$test$plusargs("bank_set=")) begin
        fifo_worst_set = WORST_LEAD_SET;
      end
      run_fifo_worst();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "fifo_stop") begin
      run_fifo_stop();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "fifo_fill") begin
      run_fifo_fill();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (!(test_name inside {"workload", "workload_b", "tables", "lowlevel", "switch", "resets", "config", "overflow", "framer", "same_signal",
                            "fifo_worst", "fifo_lead", "fifo_fill", "config_sparse", "fifo_stop", "enable_pairs", "fifo_same", "fifo_same_mixed", "fifo_same_a", "counter_copy"})) begin
      error($sformatf("no run named %s", test_name));
      done = 1;
    end
  end


  // WATCHDOG
  initial begin
    wait (started);
    #(test_name inside {"framer", "fifo_same", "fifo_same_mixed", "fifo_same_a"} ? WATCHDOG_LONG_NS : WATCHDOG_NS);
    if (!finished) begin
      $display("ERROR %0.3f ns: watchdog", $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
