// Short reset pulse testbench

module reset_pulse_tb;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_TW_TARGET = 12'h010;
  localparam logic [11:0] REG_TW_LANES = 12'h014;
  localparam logic [11:0] REG_TW_ADDRESS = 12'h018;
  localparam logic [11:0] REG_TW_DATA0 = 12'h020;
  localparam logic [11:0] REG_COMMAND = 12'h040;
  localparam logic [11:0] REG_STATUS = 12'h044;
  localparam logic [11:0] REG_CNT_SELECT = 12'h050;
  localparam logic [11:0] REG_CNT_PACKETS_LO = 12'h060;
  localparam logic [11:0] REG_CNT_PACKETS_HI = 12'h064;
  localparam logic [11:0] REG_CNT_BYTES_LO = 12'h068;
  localparam logic [11:0] REG_CNT_BYTES_HI = 12'h06C;
  localparam logic [11:0] REG_LIVE_LO = 12'h070;
  localparam logic [11:0] REG_LIVE_HI = 12'h074;
  localparam logic [31:0] ID_VALUE = 32'h494D4652;

  // Opcodes and STATUS bits
  localparam int OP_TABLE_WRITE = 1;
  localparam int OP_COUNTER_READ = 2;
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int FAILED = 2;
  localparam int CORE_RESET = 3;

  // Table targets
  localparam int TARGET_GROUP = 0;
  localparam int TARGET_MEMBER = 1;
  localparam int TARGET_REPAIR = 2;
  localparam int TARGET_CONFIG = 3;

  // Scenario tables
  // Every slot in use points at the down port with a count-1 group, so the
  // result of a header follows from its group alone and never from its hash.
  localparam int DOWN_PORT = 9;
  localparam logic [63:0] PORT_STATUS = ~(64'd1 << DOWN_PORT);
  localparam int GROUP_SHORT = 10;
  localparam int GROUP_LONG = 11;
  localparam int GROUP_PROBE = 12;
  localparam int SLOT_SHORT = 64;
  localparam int SLOT_LONG = 65;
  localparam int SLOT_PROBE = 66;
  localparam int PROBE_SLOTS = 3;
  localparam int FIRST_SLOT = 64;
  localparam int LAST_SLOT = 68;
  localparam int USIDS = 12;
  localparam logic [127:0] SOURCE_ADDRESS = 128'hfd00_0000_0000_0000_0000_0000_0000_00a1;
  localparam logic [7:0] HOP_LIMIT = 8'd63;

  // Interface timing
  localparam int RESULT_EDGE = 10;
  localparam int QUIET_EDGE = 5;
  localparam int APB_ENTER_EDGE = 3;
  localparam int APB_READY_EDGE = 5;
  localparam int BUBBLE_SPACING = 64;
  localparam longint APB_PERIOD_PS = 5000;
  localparam longint APB_FIRST_RISE_PS = 2500;
  localparam longint NEVER = 64'sd1 << 50;

  // Clocks
  // The phase is fixed from time 0: clk rises first at its low time (0.470 ns
  // at 0.941 ns) and apb_clk at 2.5 ns, and both then run freely. Each APB
  // pulse is placed 1.75 ns after an apb_clk rise and each core pulse 50 to
  // 900 ps after a clk rise, so edges are counted in the pulse's own clock
  // and the drift between the clocks never moves a pulse across one.
  real    period_ns = 0.941;
  longint period_ps;
  longint clk_low_ps;
  logic   clk = 1'b0;
  logic   apb_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    clk_low_ps = period_ps / 2;
    forever begin
      #(clk_low_ps / 1000.0) clk = 1'b1;
      #((period_ps - clk_low_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #2.5 apb_clk = 1'b1;
      #2.5 apb_clk = 1'b0;
    end
  end

  // Design under test
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         in_valid [4];
  logic [319:0] in_header [4];
  logic [7:0]   in_group [4];
  logic [15:0]  in_length [4];
  logic         out_valid [4];
  logic [831:0] out_data [4];
  logic [6:0]   out_bytes [4];
  logic [5:0]   out_port [4];
  logic [15:0]  out_next_hop [4];
  logic         out_repaired [4];
  logic         out_drop [4];
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [63:0]  port_status = PORT_STATUS;
  logic         scan_en = 1'b0;
  logic [36:0]  scan_in = '0;
  logic [36:0]  scan_out;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      in_valid[lane] = 1'b0;
      in_header[lane] = '0;
      in_group[lane] = '0;
      in_length[lane] = '0;
    end
  end

  imlay_frr dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .lane0_in_valid     (in_valid[0]),
    .lane0_in_header    (in_header[0]),
    .lane0_in_group     (in_group[0]),
    .lane0_in_length    (in_length[0]),
    .lane1_in_valid     (in_valid[1]),
    .lane1_in_header    (in_header[1]),
    .lane1_in_group     (in_group[1]),
    .lane1_in_length    (in_length[1]),
    .lane2_in_valid     (in_valid[2]),
    .lane2_in_header    (in_header[2]),
    .lane2_in_group     (in_group[2]),
    .lane2_in_length    (in_length[2]),
    .lane3_in_valid     (in_valid[3]),
    .lane3_in_header    (in_header[3]),
    .lane3_in_group     (in_group[3]),
    .lane3_in_length    (in_length[3]),
    .lane0_out_valid    (out_valid[0]),
    .lane0_out_data     (out_data[0]),
    .lane0_out_bytes    (out_bytes[0]),
    .lane0_out_port     (out_port[0]),
    .lane0_out_next_hop (out_next_hop[0]),
    .lane0_out_repaired (out_repaired[0]),
    .lane0_out_drop     (out_drop[0]),
    .lane1_out_valid    (out_valid[1]),
    .lane1_out_data     (out_data[1]),
    .lane1_out_bytes    (out_bytes[1]),
    .lane1_out_port     (out_port[1]),
    .lane1_out_next_hop (out_next_hop[1]),
    .lane1_out_repaired (out_repaired[1]),
    .lane1_out_drop     (out_drop[1]),
    .lane2_out_valid    (out_valid[2]),
    .lane2_out_data     (out_data[2]),
    .lane2_out_bytes    (out_bytes[2]),
    .lane2_out_port     (out_port[2]),
    .lane2_out_next_hop (out_next_hop[2]),
    .lane2_out_repaired (out_repaired[2]),
    .lane2_out_drop     (out_drop[2]),
    .lane3_out_valid    (out_valid[3]),
    .lane3_out_data     (out_data[3]),
    .lane3_out_bytes    (out_bytes[3]),
    .lane3_out_port     (out_port[3]),
    .lane3_out_next_hop (out_next_hop[3]),
    .lane3_out_repaired (out_repaired[3]),
    .lane3_out_drop     (out_drop[3]),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_addr           (apb_addr),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .port_status        (port_status),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Verdict
  int    errors = 0;
  string test_name = "";

  // Take the time through a real variable, since Verilator truncates
  // $realtime to whole units when it is cast directly.
  function automatic longint now_ps();
    real moment;
    moment = $realtime;
    return longint'(moment * 1000.0);
  endfunction

  task automatic fail(input string what, input string expected, input string got);
    errors++;
    if (errors <= 30)
      $display("mismatch: %s: expected %s, got %s, at %0.3f ns", what, expected, got, $realtime);
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("reset_pulse: %s finished at %0.3f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("reset_pulse: %s finished with %0d mismatches", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    wait (errors >= 100);
    $display("reset_pulse: too many mismatches, stopping");
    finish_bench();
  end

  // Watchdog
  initial begin
    #60us;
    fail("watchdog", "the run finished within 60 us", $sformatf("%s still running", test_name));
    finish_bench();
  end

  task automatic wait_until(input longint moment_ps);
    longint now;
    now = now_ps();
    if (moment_ps > now)
      #((moment_ps - now) / 1000.0);
  endtask

  // Edge count of clk
  longint edge_number = 0;
  longint edge_ps = 0;

  always @(posedge clk) begin
    edge_number = edge_number + 1;
    edge_ps = now_ps();
  end

  function automatic longint edge_time(input longint number);
    return edge_ps + (number - edge_number) * period_ps;
  endfunction

  function automatic longint next_apb_rise(input longint moment_ps);
    longint count;
    count = (moment_ps - APB_FIRST_RISE_PS + APB_PERIOD_PS - 1) / APB_PERIOD_PS;
    if (count < 0)
      count = 0;
    return APB_FIRST_RISE_PS + count * APB_PERIOD_PS;
  endfunction

  // Table contents
  function automatic int list_count(input int index);
    case (index)
      1: return 4;
      2: return 8;
      3: return 3;
      4: return 7;
      default: return 12;
    endcase
  endfunction

  function automatic int backup_port(input int index);
    case (index)
      1: return 20;
      2: return 24;
      3: return 21;
      4: return 22;
      default: return 23;
    endcase
  endfunction

  function automatic logic [255:0] list_word(input int index);
    logic [255:0] word;
    word = '0;
    word[255:224] = 32'hfc00_0000 | 32'(index);
    for (int position = 0; position < 12; position++) begin
      if (position < 6)
        word[223 - 16 * position -: 16] = 16'(16'h1000 + 16 * index + position);
      else
        word[127 - 16 * (position - 6) -: 16] = 16'(16'h1000 + 16 * index + position);
    end
    word[31:28] = 4'(list_count(index));
    word[21:16] = 6'(backup_port(index));
    word[15:0] = 16'(16'h2000 + index);
    return word;
  endfunction

  function automatic int slot_list(input int slot);
    return slot - FIRST_SLOT + 1;
  endfunction

  function automatic logic [255:0] member_word(input int word_address);
    logic [255:0] word;
    int slot;
    word = '0;
    for (int position = 0; position < 4; position++) begin
      slot = 4 * word_address + position;
      if (slot >= FIRST_SLOT && slot <= LAST_SLOT)
        word[32 * position +: 32] = {1'b1, 1'b0, 6'(DOWN_PORT), 8'(slot_list(slot)), 16'(16'h0100 + slot)};
    end
    return word;
  endfunction

  function automatic logic [255:0] group_word(input int slot);
    return 256'((32'd1 << 10) | 32'(slot));
  endfunction

  function automatic int failed_port(input logic [5:0] port);
    for (int index = 1; index <= LAST_SLOT - FIRST_SLOT + 1; index++)
      if (int'(port) == backup_port(index))
        return DOWN_PORT;
    return -1;
  endfunction

  // Headers
  function automatic logic [31:0] mix(input int lane, input int number, input int salt);
    logic [31:0] value;
    value = 32'(number) * 32'h9E3779B1 ^ 32'(lane + 1) * 32'h85EBCA6B ^ 32'(salt) * 32'hC2B2AE35;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A2D39;
    value = value ^ (value >> 15);
    return value;
  endfunction

  function automatic logic [15:0] make_length(input int lane, input int number);
    return 16'(64 + mix(lane, number, 5) % 1400);
  endfunction

  function automatic logic [319:0] make_header(input int lane, input int number, input logic [15:0] length);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] fourth;
    first = mix(lane, number, 1);
    second = mix(lane, number, 2);
    third = mix(lane, number, 3);
    fourth = mix(lane, number, 4);
    return {4'h6, first[7:0], first[27:8], length - 16'd40, first[28] ? 8'd17 : 8'd6, 8'd64,
            16'hfd00, 8'(lane), 8'h00, 32'(number), second, third,
            16'hfd01, 16'h0000, fourth, second ^ third, third ^ fourth};
  endfunction

  // Build the repaired result of a header
  function automatic logic [831:0] encapsulate(input logic [319:0] header, input logic [15:0] length,
                                               input logic [255:0] list, output logic [6:0] result_bytes);
    logic [127:0] destination;
    logic [127:0] segment;
    logic [319:0] outer;
    int count;
    bit extension;
    count = int'(list[31:28]);
    if (count > USIDS)
      count = USIDS;
    destination = list[255:128];
    segment = {list[255:224], list[127:32]};
    for (int position = 0; position < 6; position++) begin
      if (position >= count)
        destination[95 - 16 * position -: 16] = '0;
      if (position + 6 >= count)
        segment[95 - 16 * position -: 16] = '0;
    end
    extension = count > 6;
    outer = {4'h6, header[315:288], extension ? length + 16'd24 : length, extension ? 8'd43 : 8'd41,
             HOP_LIMIT, SOURCE_ADDRESS, destination};
    if (extension) begin
      result_bytes = 7'd104;
      return {outer, 8'd41, 8'd2, 8'd4, 8'd1, 8'd0, 8'd0, 16'd0, segment, header};
    end
    result_bytes = 7'd80;
    return {outer, header, 192'd0};
  endfunction

  // Drive traffic at the falling clk edge before each input edge
  bit     judging = 1'b0;
  bit     traffic_on = 1'b0;
  longint traffic_last = NEVER;
  int     bubble_phase [4] = '{7, 23, 39, 55};
  int     sent [4] = '{0, 0, 0, 0};
  int     probe_slot = SLOT_PROBE;
  bit     probe_wanted = 1'b0;
  longint probe_edge = -1;
  longint fall_edge = 0;

  longint       ring_edge [4][64];
  bit           ring_valid [4][64];
  logic [831:0] ring_data [4][64];
  logic [6:0]   ring_bytes [4][64];
  logic [5:0]   ring_port [4][64];
  logic [15:0]  ring_next_hop [4][64];
  logic [15:0]  ring_length [4][64];

  initial begin
    for (int lane = 0; lane < 4; lane++)
      for (int index = 0; index < 64; index++) begin
        ring_edge[lane][index] = -1;
        ring_valid[lane][index] = 1'b0;
      end
  end

  task automatic drive_lane(input int lane, input longint number);
    int index;
    int slot;
    int group;
    logic [15:0] length;
    logic [319:0] header;
    index = int'(number % 64);
    ring_edge[lane][index] = number;
    ring_valid[lane][index] = 1'b0;
    if (!traffic_on || number > traffic_last || (number % BUBBLE_SPACING) == bubble_phase[lane]) begin
      in_valid[lane] = 1'b0;
      return;
    end
    sent[lane]++;
    length = make_length(lane, sent[lane]);
    header = make_header(lane, sent[lane], length);
    group = mix(lane, sent[lane], 6) % 2 == 0 ? GROUP_SHORT : GROUP_LONG;
    slot = group == GROUP_SHORT ? SLOT_SHORT : SLOT_LONG;
    if (lane == 0 && probe_wanted) begin
      group = GROUP_PROBE;
      slot = probe_slot;
      probe_wanted = 1'b0;
      probe_edge = number;
    end
    in_valid[lane] = 1'b1;
    in_header[lane] = header;
    in_group[lane] = 8'(group);
    in_length[lane] = length;
    ring_valid[lane][index] = 1'b1;
    ring_data[lane][index] = encapsulate(header, length, list_word(slot_list(slot)), ring_bytes[lane][index]);
    ring_port[lane][index] = 6'(backup_port(slot_list(slot)));
    ring_next_hop[lane][index] = 16'(16'h2000 + slot_list(slot));
    ring_length[lane][index] = length;
  endtask

  // Record repair events of DOWN_PORT per lane
  longint event_time [4][$];
  longint event_sum [4][$];
  int     dropped [4] = '{0, 0, 0, 0};

  function automatic longint events_before(input int lane, input longint moment_ps, input bit inclusive);
    longint count;
    count = 0;
    for (int index = 0; index < event_time[lane].size(); index++)
      if (event_time[lane][index] < moment_ps || (inclusive && event_time[lane][index] == moment_ps))
        count++;
    return count;
  endfunction

  function automatic longint bytes_of(input int lane, input longint count);
    if (count <= 0)
      return 0;
    if (count > event_sum[lane].size())
      return -1;
    return event_sum[lane][count - 1];
  endfunction

  // Judge the result that left on edge `number`
  task automatic check_lane(input int lane, input longint number);
    longint input_edge;
    int index;
    bit expected;
    bit droppable;
    longint total;
    string place;
    input_edge = number - RESULT_EDGE;
    index = int'(input_edge % 64);
    expected = input_edge > 0 && ring_edge[lane][index] == input_edge && ring_valid[lane][index];
    droppable = input_edge <= fall_edge && number > fall_edge;
    if (expected && input_edge <= fall_edge && number >= fall_edge + QUIET_EDGE)
      expected = 1'b0;
    place = $sformatf("lane %0d result of input edge %0d", lane, input_edge);
    if (!expected) begin
      if (out_valid[lane] !== 1'b0)
        fail($sformatf("lane %0d out_valid on edge %0d, E%0d of the last core reset", lane, number, number - fall_edge),
             "0", $sformatf("%b", out_valid[lane]));
      return;
    end
    if (out_valid[lane] !== 1'b1) begin
      if (out_valid[lane] === 1'b0 && droppable)
        dropped[lane]++;
      else
        fail($sformatf("%s, out_valid", place), "1", $sformatf("%b", out_valid[lane]));
      return;
    end
    if (out_repaired[lane] !== 1'b1 || out_drop[lane] !== 1'b0)
      fail($sformatf("%s, out_repaired and out_drop", place), "1 0",
           $sformatf("%b %b", out_repaired[lane], out_drop[lane]));
    if (out_port[lane] !== ring_port[lane][index] || out_next_hop[lane] !== ring_next_hop[lane][index])
      fail($sformatf("%s, out_port and out_next_hop", place),
           $sformatf("%0d %04h", ring_port[lane][index], ring_next_hop[lane][index]),
           $sformatf("%0d %04h", out_port[lane], out_next_hop[lane]));
    if (out_bytes[lane] !== ring_bytes[lane][index])
      fail($sformatf("%s, out_bytes", place), $sformatf("%0d", ring_bytes[lane][index]),
           $sformatf("%0d", out_bytes[lane]));
    if (out_data[lane] !== ring_data[lane][index])
      fail($sformatf("%s, out_data", place), $sformatf("%0h", ring_data[lane][index]),
           $sformatf("%0h", out_data[lane]));
    if (out_repaired[lane] === 1'b1 && failed_port(out_port[lane]) == DOWN_PORT
        && number >= fall_edge + QUIET_EDGE) begin
      total = bytes_of(lane, event_sum[lane].size()) + ring_length[lane][index] + (out_bytes[lane] == 7'd104 ? 64 : 40);
      event_time[lane].push_back(edge_ps);
      event_sum[lane].push_back(total);
    end
  endtask

  always @(negedge clk) begin
    if (judging)
      for (int lane = 0; lane < 4; lane++)
        check_lane(lane, edge_number);
    for (int lane = 0; lane < 4; lane++)
      drive_lane(lane, edge_number + 1);
  end

  // Run one APB access from a falling apb_clk edge
  longint apb_done_ps = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr);
    int waits;
    if (now_ps() % APB_PERIOD_PS != 0)
      wait_until((now_ps() / APB_PERIOD_PS + 1) * APB_PERIOD_PS);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : '0;
    #5.0;
    apb_enable = 1'b1;
    waits = 0;
    forever begin
      #2.4;
      if (apb_ready === 1'b1)
        break;
      waits++;
      if (waits > 40) begin
        fail($sformatf("apb_ready in the access to %03h", address), "1 within 40 cycles", "0");
        finish_bench();
      end
      #2.6;
    end
    rdata = apb_rdata;
    slverr = apb_slverr === 1'b1;
    if (apb_slverr !== 1'b0 && apb_slverr !== 1'b1)
      fail($sformatf("apb_slverr in the access to %03h", address), "0 or 1", $sformatf("%b", apb_slverr));
    #0.1;
    apb_done_ps = now_ps();
    #2.5;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input bit error_expected);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, address, data, rdata, slverr);
    if (slverr != error_expected)
      fail($sformatf("apb_slverr of the write of %08h to %03h", data, address), $sformatf("%0d", error_expected),
           $sformatf("%0d", slverr));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    apb_access(1'b0, address, '0, data, slverr);
    if (slverr)
      fail($sformatf("apb_slverr of the read of %03h", address), "0", "1");
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value)
      fail($sformatf("read of %03h", address), $sformatf("%08h", value), $sformatf("%08h", data));
  endtask

  // Require busy in every STATUS read that finishes before this time
  longint busy_until_ps = 0;
  string  case_name = "bring-up";

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
    if (!status[BUSY] && apb_done_ps < busy_until_ps)
      fail($sformatf("%s: STATUS.busy while the engine may still run the earlier command", case_name), "1", "0");
  endtask

  task automatic wait_idle(output logic [31:0] status);
    for (int polls = 0; ; polls++) begin
      read_status(status);
      if (!status[BUSY])
        break;
      if (polls >= 400) begin
        fail("STATUS.busy after 400 polls", "0", "1");
        finish_bench();
      end
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int polls = 0; ; polls++) begin
      read_status(status);
      if (!status[BUSY] && !status[CORE_RESET])
        break;
      if (polls >= 400) begin
        fail("STATUS busy and core reset after 400 polls", "0 0", $sformatf("%b %b", status[BUSY], status[CORE_RESET]));
        finish_bench();
      end
    end
  endtask

  // Commands
  task automatic stage_table_write(input int target, input int lanes, input int address, input logic [255:0] data);
    write_expect(REG_TW_TARGET, 32'(target), 1'b0);
    write_expect(REG_TW_LANES, 32'(lanes), 1'b0);
    write_expect(REG_TW_ADDRESS, 32'(address), 1'b0);
    for (int word = 0; word < 8; word++)
      write_expect(REG_TW_DATA0 + 12'(4 * word), data[32 * word +: 32], 1'b0);
  endtask

  task automatic table_write(input int target, input int lanes, input int address, input logic [255:0] data);
    logic [31:0] status;
    stage_table_write(target, lanes, address, data);
    write_expect(REG_COMMAND, OP_TABLE_WRITE, 1'b0);
    wait_idle(status);
    if (status[DONE] !== 1'b1 || status[FAILED] !== 1'b0)
      fail($sformatf("STATUS done and failed after the table write of target %0d address %0d", target, address),
           "1 0", $sformatf("%b %b", status[DONE], status[FAILED]));
  endtask

  task automatic counter_read(input int lane, output logic [63:0] packets, output logic [63:0] bytes,
                              output logic [63:0] live, output longint command_ps, output longint done_ps);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    write_expect(REG_CNT_SELECT, 32'(lane) | (32'(DOWN_PORT) << 8), 1'b0);
    write_expect(REG_COMMAND, OP_COUNTER_READ, 1'b0);
    command_ps = apb_done_ps;
    wait_idle(status);
    done_ps = apb_done_ps;
    if (status[DONE] !== 1'b1 || status[FAILED] !== 1'b0)
      fail($sformatf("STATUS done and failed after the counter read of lane %0d", lane), "1 0",
           $sformatf("%b %b", status[DONE], status[FAILED]));
    read_register(REG_CNT_PACKETS_LO, low);
    read_register(REG_CNT_PACKETS_HI, high);
    packets = {high, low};
    read_register(REG_CNT_BYTES_LO, low);
    read_register(REG_CNT_BYTES_HI, high);
    bytes = {high, low};
    read_register(REG_LIVE_LO, low);
    read_register(REG_LIVE_HI, high);
    live = {high, low};
    if (live !== PORT_STATUS)
      fail($sformatf("liveness vector of the counter read of lane %0d", lane), $sformatf("%016h", PORT_STATUS),
           $sformatf("%016h", live));
  endtask

  // Hold a capture to the events between the command write and the done status
  task automatic check_capture(input int lane, input logic [63:0] packets, input logic [63:0] bytes,
                               input longint command_ps, input longint done_ps);
    longint least;
    longint most;
    least = events_before(lane, command_ps, 1'b0);
    most = events_before(lane, done_ps, 1'b1);
    if (packets < 64'(least) || packets > 64'(most))
      fail($sformatf("lane %0d port %0d packet count", lane, DOWN_PORT), $sformatf("%0d to %0d", least, most),
           $sformatf("%0d", packets));
    else if (bytes !== 64'(bytes_of(lane, longint'(packets))))
      fail($sformatf("lane %0d port %0d byte count of %0d packets", lane, DOWN_PORT, packets),
           $sformatf("%0d", bytes_of(lane, longint'(packets))), $sformatf("%0d", bytes));
  endtask

  // Send one header of GROUP_PROBE in lane 0
  task automatic send_probe();
    probe_edge = -1;
    probe_wanted = 1'b1;
  endtask

  task automatic wait_probe();
    wait (probe_edge >= 0);
    wait_until(edge_time(probe_edge + RESULT_EDGE) + period_ps);
  endtask

  // Release both resets and load the tables
  task automatic bring_up();
    longint rise_edge;
    $display("reset_pulse: both resets asserted from time 0");
    wait_until(20000);
    apb_rst_n = 1'b1;
    rise_edge = edge_number + 2;
    wait_until(edge_time(rise_edge) - period_ps + clk_low_ps);
    rst_n = 1'b1;
    wait_core_ready();
    read_expect(REG_ID, ID_VALUE);
    judging = 1'b1;
    $display("reset_pulse: out of reset at edge %0d, loading the tables", edge_number);
    table_write(TARGET_CONFIG, 4'hF, 0, {120'd0, HOP_LIMIT, SOURCE_ADDRESS});
    for (int index = 1; index <= LAST_SLOT - FIRST_SLOT + 1; index++)
      table_write(TARGET_REPAIR, 4'hF, index, list_word(index));
    for (int word_address = FIRST_SLOT / 4; word_address <= LAST_SLOT / 4; word_address++)
      table_write(TARGET_MEMBER, 4'hF, word_address, member_word(word_address));
    table_write(TARGET_GROUP, 4'hF, GROUP_SHORT, group_word(SLOT_SHORT));
    table_write(TARGET_GROUP, 4'hF, GROUP_LONG, group_word(SLOT_LONG));
    table_write(TARGET_GROUP, 4'hF, GROUP_PROBE, group_word(SLOT_PROBE));
    probe_slot = SLOT_PROBE;
    traffic_last = NEVER;
    traffic_on = 1'b1;
    $display("reset_pulse: tables loaded, traffic in all lanes from edge %0d", edge_number);
  endtask

  // Pulse apb_rst_n for 1.5 ns, 1.75 ns after an apb_clk rise
  longint apb_fall_ps = -1;
  event   apb_pulse_start;

  initial begin
    longint first_rise;
    bit expected;
    forever begin
      @(apb_pulse_start);
      wait_until(apb_fall_ps);
      apb_rst_n = 1'b0;
      #1.5;
      apb_rst_n = 1'b1;

      // Check apb_ready just before each of the six edges after the pulse
      first_rise = next_apb_rise(apb_fall_ps);
      for (int count = 1; count <= APB_READY_EDGE + 1; count++) begin
        wait_until(first_rise + (count - 1) * APB_PERIOD_PS - 100);
        expected = count <= APB_ENTER_EDGE || count > APB_READY_EDGE;
        if (apb_ready !== expected)
          fail($sformatf("apb_ready before apb_clk edge %0d after the APB reset pulse", count),
               $sformatf("%b", expected), $sformatf("%b", apb_ready));
      end
    end
  end

  function automatic int next_probe_slot(input int slot);
    return SLOT_PROBE + (slot - SLOT_PROBE + 1) % PROBE_SLOTS;
  endfunction

  function automatic longint next_bubble(input int lane, input longint moment_ps);
    longint number;
    number = edge_number + 1;
    while ((number % BUBBLE_SPACING) != bubble_phase[lane] || edge_time(number) < moment_ps)
      number++;
    return number;
  endfunction

  // Run one APB sub-case with the pulse between A(slot) and A(slot + 1)
  task automatic apb_pulse_case(input int slot);
    int first_slot;
    int second_slot;
    longint bubble;
    longint command_edge;
    longint deadline;
    longint write_ps;
    longint enter_ps;
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] expected;
    logic [63:0] packets;
    logic [63:0] bytes;
    logic [63:0] live;
    longint command_ps;
    longint done_ps;
    bit slverr;
    string name;
    string outcome;
    int errors_before;

    name = $sformatf("APB reset between A%0d and A%0d", slot, slot + 1);
    case_name = name;
    errors_before = errors;
    first_slot = next_probe_slot(probe_slot);
    second_slot = next_probe_slot(first_slot);

    // Stage a group write to lane 0
    stage_table_write(TARGET_GROUP, 1, GROUP_PROBE, group_word(first_slot));

    // Place A2 3 ns after lane 0's empty input cycle
    // The core then sees the request after the empty cycle has passed the
    // group read stage, so the write waits for the next empty cycle, 64
    // edges later. Until that edge the engine is certainly still busy.
    bubble = next_bubble(0, now_ps() + 25000);
    command_edge = next_apb_rise(edge_time(bubble) + 3000);
    deadline = edge_time(bubble + BUBBLE_SPACING);
    apb_fall_ps = command_edge + (slot - 2) * APB_PERIOD_PS + 1750;
    -> apb_pulse_start;

    // Write COMMAND with its setup phase on A1
    wait_until(command_edge - APB_PERIOD_PS - APB_PERIOD_PS / 2);
    apb_access(1'b1, REG_COMMAND, OP_TABLE_WRITE, rdata, slverr);
    write_ps = apb_done_ps;
    if (slverr)
      fail($sformatf("%s: apb_slverr of the COMMAND write", name), "0", "1");
    if (write_ps != command_edge + (slot == -2 ? 2 : 0) * APB_PERIOD_PS)
      fail($sformatf("%s: end of the COMMAND write", name),
           $sformatf("A%0d", slot == -2 ? 4 : 2),
           $sformatf("A%0d", 2 + (write_ps - command_edge) / APB_PERIOD_PS));

    // Read STATUS in the first access after the APB registers enter reset
    // An access started just after a pulse this short still completes before
    // the registers enter reset, because apb_ready stays high until the third
    // edge. The read therefore starts with its setup phase on that edge.
    enter_ps = apb_fall_ps - 1750 + APB_ENTER_EDGE * APB_PERIOD_PS;
    wait_until((enter_ps > write_ps ? enter_ps : write_ps + APB_PERIOD_PS) - APB_PERIOD_PS / 2);
    if (slot >= 0)
      busy_until_ps = deadline;
    read_status(status);
    expected = slot == -1 ? 32'h0 : 32'h1;
    if (status[4:0] !== expected[4:0])
      fail($sformatf("%s: STATUS in the first access after the reset", name), $sformatf("%05b", expected[4:0]),
           $sformatf("%05b", status[4:0]));

    // Try a command and a staging write while busy reads 1
    // Neither is tried once busy has read 0, so that the counter read below is
    // written as early as software would write it.
    if (slot >= 0 && status[BUSY] && now_ps() + 7500 < deadline - 1000)
      write_expect(REG_COMMAND, OP_COUNTER_READ, 1'b1);
    if (slot >= 0 && status[BUSY] && now_ps() + 7500 < deadline - 1000)
      write_expect(REG_TW_LANES, 32'hF, 1'b1);

    wait_idle(status);
    busy_until_ps = 0;
    expected = slot == -2 ? 32'h2 : 32'h0;
    if (status[4:0] !== expected[4:0])
      fail($sformatf("%s: STATUS once busy reads 0", name), $sformatf("%05b", expected[4:0]),
           $sformatf("%05b", status[4:0]));
    if (slot >= 0)
      probe_slot = first_slot;

    // Probe the group word and read lane 0's count of the down port at once
    send_probe();
    counter_read(0, packets, bytes, live, command_ps, done_ps);
    check_capture(0, packets, bytes, command_ps, done_ps);
    read_expect(REG_TW_LANES, 32'h0);
    read_expect(REG_TW_DATA0, 32'h0);
    wait_probe();

    // Rewrite the group word and probe it again
    table_write(TARGET_GROUP, 1, GROUP_PROBE, group_word(second_slot));
    probe_slot = second_slot;
    send_probe();
    wait_probe();

    outcome = slot == -1 ? "dropped" : "accepted";
    $display("reset_pulse: %s: COMMAND write %s at A%0d, count %0d packets in %0d to %0d, %0d mismatches",
             name, outcome, 2 + (write_ps - command_edge) / APB_PERIOD_PS, packets,
             events_before(0, command_ps, 1'b0), events_before(0, done_ps, 1'b1), errors - errors_before);
  endtask

  task automatic run_apb_reset_pulse();
    bring_up();
    wait_until(edge_time(edge_number + 40));
    for (int slot = -2; slot <= 4; slot++)
      apb_pulse_case(slot);
  endtask

  // Run one core sub-case whose last results leave on E(last)
  task automatic core_pulse_case(input int number, input int last, input int offset_ps);
    int lane;
    longint first_edge;
    logic [63:0] packets;
    logic [63:0] bytes;
    logic [63:0] live;
    longint command_ps;
    longint done_ps;
    string name;
    int errors_before;

    name = $sformatf("core reset %0d ps after E0, last results on E%0d", offset_ps, last);
    case_name = name;
    errors_before = errors;
    for (int index = 0; index < 4; index++)
      dropped[index] = 0;

    // Run traffic and read one lane's count before the reset
    traffic_last = NEVER;
    traffic_on = 1'b1;
    wait_until(edge_time(edge_number + 24));
    lane = number % 4;
    counter_read(lane, packets, bytes, live, command_ps, done_ps);
    check_capture(lane, packets, bytes, command_ps, done_ps);
    if (packets == 0)
      fail($sformatf("%s: lane %0d count before the reset", name, lane), "above 0", "0");

    // Stop the headers so that the last result leaves on E(last)
    first_edge = edge_number + 12;
    traffic_last = first_edge + last - RESULT_EDGE;
    wait_until(edge_time(first_edge) + offset_ps);
    rst_n = 1'b0;
    fall_edge = first_edge;
    traffic_on = 1'b0;
    for (int index = 0; index < 4; index++) begin
      event_time[index].delete();
      event_sum[index].delete();
    end
    #0.1;
    rst_n = 1'b1;

    // Read every lane's count once the core is back
    wait_until(now_ps() + 30000);
    wait_core_ready();
    for (int index = 0; index < 4; index++) begin
      counter_read(index, packets, bytes, live, command_ps, done_ps);
      if (packets !== 64'd0 || bytes !== 64'd0)
        fail($sformatf("%s: lane %0d port %0d count after the reset", name, index, DOWN_PORT), "0 packets 0 bytes",
             $sformatf("%0d packets %0d bytes", packets, bytes));
    end
    $display("reset_pulse: %s: results dropped on E1 to E4 per lane %0d %0d %0d %0d, %0d mismatches",
             name, dropped[0], dropped[1], dropped[2], dropped[3], errors - errors_before);
  endtask

  task automatic run_core_reset_pulse();
    int offsets [4] = '{50, 300, 550, 800};
    int lasts [6] = '{1, 2, 3, 4, 5, 10};
    int number;
    bring_up();
    number = 0;
    foreach (lasts[last_index])
      foreach (offsets[offset_index]) begin
        core_pulse_case(number, lasts[last_index], offsets[offset_index]);
        number++;
      end
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("reset_pulse: %s starts", test_name);
    case (test_name)
      "apb_reset_pulse": run_apb_reset_pulse();
      "core_reset_pulse": run_core_reset_pulse();
      default: fail("plusarg +test", "apb_reset_pulse or core_reset_pulse", test_name);
    endcase
    finish_bench();
  end

endmodule
