package skua_tb_pkg;

  typedef bit [111:0] flit_t;
  typedef bit [39:0] line_t;

  typedef struct packed {
    bit valid;
    bit reserved;
    bit [4:0] owner;
    flit_t flit;
  } slot_t;

  typedef struct {
    line_t line;
    bit [31:0] sharers;
    bit [31:0] sent;
    int id;
  } record_t;

  // expected flit with the bits that must match; exact tells that the model
  // knows the bank number, record names the record of a BACK_INV and
  // local_id the local lookup that sent a result
  typedef struct {
    flit_t flit;
    flit_t care;
    int bank;
    int kind;
    longint taken;
    bit exact;
    int record;
    int local_id;
  } expect_t;

  typedef struct {
    bit [3:0] opcode;
    bit [7:0] txn;
    bit core;
    bit tracked;
    longint issued;
  } request_t;

  typedef struct {
    longint due;
    int stop;
    int direction;
    flit_t flit;
  } delayed_t;

  localparam int STOPS = 32;
  localparam int BANKS = 4;
  localparam int SETS = 256;
  localparam int WAYS = 8;

  // the bank keeps eight of its update table entries for row updates; the
  // bench cannot read filter_bank's PUT_ENTRIES, so this copy must follow its default
  localparam int PUT_ENTRIES = 28;
  localparam int RECORD_CAP = PUT_ENTRIES - 8;

  // outputs are judged from this edge of each port's clock after power-up. The flops start
  // from any value, and the reset needs the synchronizer's two stages and a registered copy
  // before it clears them; resets asserted later are judged from their first edge.
  localparam int FIRST_JUDGED_EDGE = 4;

  localparam bit [3:0] OP_READ_SHARED = 4'h1;
  localparam bit [3:0] OP_READ_UNIQUE = 4'h2;
  localparam bit [3:0] OP_EVICT = 4'h3;
  localparam bit [3:0] OP_BINV_ACK = 4'h4;
  localparam bit [3:0] OP_RESULT_SHARED = 4'h8;
  localparam bit [3:0] OP_RESULT_UNIQUE = 4'h9;
  localparam bit [3:0] OP_RESULT_EVICT = 4'hA;
  localparam bit [3:0] OP_RETRY = 4'hB;
  localparam bit [3:0] OP_BACK_INV = 4'hC;
  localparam bit [3:0] OP_SNOOP_ACK = 4'hD;

  localparam int DIR_CW = 0;
  localparam int DIR_CCW = 1;
  localparam int DIR_LOCAL = 2;

  localparam int KIND_RESULT = 0;
  localparam int KIND_BACK_INV = 1;
  localparam int KIND_AGENT = 2;
  localparam int KIND_OTHER = 3;

  localparam flit_t CARE_ALL = {112{1'b1}};
  localparam flit_t CARE_NO_DEST = {32'h0, {80{1'b1}}};
  localparam flit_t CARE_NO_NUMBER = {{90{1'b1}}, 10'h0, 12'hfff};

  // register map
  localparam bit [15:0] REG_STOP_ID = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0001;
  localparam bit [15:0] REG_CW_INJECTED = 16'h0010;
  localparam bit [15:0] REG_CCW_INJECTED = 16'h0011;
  localparam bit [15:0] REG_AGENT_COPIES = 16'h0012;
  localparam bit [15:0] REG_BOUNCES = 16'h0013;
  localparam bit [15:0] REG_HOME_RETRIES = 16'h0014;
  localparam bit [15:0] REG_SLOT_MARKS = 16'h0015;
  localparam bit [15:0] REG_QUEUE_PARITY_ERRORS = 16'h0016;
  localparam bit [15:0] REG_LOCAL_REQUESTS = 16'h0017;
  localparam int BANK_WAY_DISABLE = 0;
  localparam int BANK_LOOKUPS = 1;
  localparam int BANK_HITS = 2;
  localparam int BANK_MISSES = 3;
  localparam int BANK_RETRIES = 4;
  localparam int BANK_BACK_INVALIDATIONS = 5;
  localparam int BANK_PARITY_ERRORS = 6;
  localparam int BANK_ERROR_INJECT = 7;
  localparam int BANK_PUT_USAGE = 8;

  function automatic bit [15:0] bank_register(int bank, int index);
    return 16'h0100 + 16'(bank * 16 + index);
  endfunction

  function automatic bit [31:0] dest_of(flit_t f);
    return f[111:80];
  endfunction

  function automatic bit [3:0] opcode_of(flit_t f);
    return f[79:76];
  endfunction

  function automatic bit [4:0] src_of(flit_t f);
    return f[75:71];
  endfunction

  function automatic bit core_of(flit_t f);
    return f[70];
  endfunction

  function automatic bit [7:0] txn_of(flit_t f);
    return f[69:62];
  endfunction

  function automatic line_t line_of(flit_t f);
    return f[61:22];
  endfunction

  function automatic bit [21:0] payload_of(flit_t f);
    return f[21:0];
  endfunction

  function automatic bit [9:0] number_of(flit_t f);
    return f[21:12];
  endfunction

  function automatic flit_t with_number(flit_t f, bit [9:0] number);
    flit_t result;
    result = f;
    result[21:12] = number;
    return result;
  endfunction

  // bank numbers wrap, so a comparison holds for lookups fewer than 512 apart
  function automatic bit number_before(bit [9:0] first, bit [9:0] second);
    bit [9:0] distance;
    distance = second - first;
    return distance != 0 && distance < 512;
  endfunction

  function automatic int home_of(line_t line);
    return int'(line[4:0]);
  endfunction

  function automatic int bank_of(line_t line);
    return int'(line[6:5]);
  endfunction

  function automatic int set_of(line_t line);
    return int'(line[14:7]);
  endfunction

  function automatic bit [24:0] tag_of(line_t line);
    return line[39:15];
  endfunction

  function automatic line_t make_line(bit [24:0] tag, int set, int bank, int home);
    return {tag, 8'(set), 2'(bank), 5'(home)};
  endfunction

  function automatic flit_t make_flit(bit [31:0] dest, bit [3:0] opcode, int src, bit core,
                                      bit [7:0] txn, line_t line, bit [21:0] payload);
    return {dest, opcode, 5'(src), core, txn, line, payload};
  endfunction

  function automatic flit_t with_dest(flit_t f, bit [31:0] dest);
    flit_t result;
    result = f;
    result[111:80] = dest;
    return result;
  endfunction

  function automatic bit home_bound(bit [3:0] opcode);
    return opcode >= OP_READ_SHARED && opcode <= OP_BINV_ACK;
  endfunction

  function automatic int direction_to(int from, int to);
    int distance;
    int direction;
    distance = (to - from + STOPS) % STOPS;
    direction = (distance == 0) ? DIR_LOCAL : (distance <= 16) ? DIR_CW : DIR_CCW;
    return direction;
  endfunction

  function automatic bit [31:0] direction_mask(int from, int direction);
    bit [31:0] mask;
    mask = 0;
    for (int stop = 0; stop < STOPS; stop++) begin
      if (direction_to(from, stop) == direction) mask[stop] = 1'b1;
    end
    return mask;
  endfunction

  function automatic int popcount(bit [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++) count += int'(value[i]);
    return count;
  endfunction

  function automatic string opcode_name(bit [3:0] opcode);
    case (opcode)
      OP_READ_SHARED: return "READ_SHARED";
      OP_READ_UNIQUE: return "READ_UNIQUE";
      OP_EVICT: return "EVICT";
      OP_BINV_ACK: return "BINV_ACK";
      OP_RESULT_SHARED: return "RESULT_SHARED";
      OP_RESULT_UNIQUE: return "RESULT_UNIQUE";
      OP_RESULT_EVICT: return "RESULT_EVICT";
      OP_RETRY: return "RETRY";
      OP_BACK_INV: return "BACK_INV";
      OP_SNOOP_ACK: return "SNOOP_ACK";
      default: return $sformatf("OP%0h", opcode);
    endcase
  endfunction

  function automatic string flit_text(flit_t f);
    return $sformatf("%s dest=%08h src=%0d core=%0d txn=%02h line=%010h payload=%06h",
                     opcode_name(opcode_of(f)), dest_of(f), src_of(f), core_of(f), txn_of(f),
                     line_of(f), payload_of(f));
  endfunction

  function automatic string slot_text(slot_t s);
    if (!s.valid) return $sformatf("empty reserved=%0d owner=%0d", s.reserved, s.owner);
    return $sformatf("[%s reserved=%0d owner=%0d]", flit_text(s.flit), s.reserved, s.owner);
  endfunction

endpackage
