// ----------------------------------------------------------------------
// asr_pkg.sv : word layouts, hash and SEC-DED code
// ----------------------------------------------------------------------

package asr_pkg;

  // --------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------

  localparam int LANES        = 4;
  localparam int BANKS        = 4;
  localparam int WAYS         = 4;
  localparam int SETS         = 256;
  localparam int CTX_ENTRIES  = 256;
  localparam int WINDOW_DEPTH = 4;
  localparam int OUT_SLOTS    = 8;
  localparam int MQ_DEPTH     = 8;
  localparam int FILL_BUFFERS = 4;
  localparam int FETCH_ID_W   = 7;

  localparam int REQ_W   = 96;
  localparam int RSP_W   = 104;
  localparam int WORD_W  = 128;
  localparam int CTX_W   = 64;
  localparam int FET_W   = 64;
  localparam int FIL_W   = 136;
  localparam int CMD_W   = 64;
  localparam int CPL_W   = 32;
  localparam int PASID_W = 20;
  localparam int GRAN_W  = 36;
  localparam int KEY_W   = PASID_W + GRAN_W;
  localparam int TAG_W   = 46;
  localparam int ECC_W   = 8;
  localparam int DATA_W  = WORD_W - ECC_W;

  // --------------------------------------------------------------------
  // Port words
  // --------------------------------------------------------------------

  typedef struct packed {
    logic [6:0]  attr;
    logic [11:0] rtag;
    logic [56:0] va;
    logic [19:0] pasid;
  } req_word_t;

  typedef enum logic [2:0] {
    ST_OK         = 3'd0,
    ST_CTX_FAULT  = 3'd1,
    ST_BOUNDS     = 3'd2,
    ST_PERM       = 3'd3,
    ST_FILL_ERROR = 3'd4,
    ST_UNMAPPED   = 3'd5,
    ST_DESC_FAULT = 3'd6
  } status_t;

  typedef struct packed {
    logic [12:0] reserved;
    logic [6:0]  attr;
    logic [51:0] pa;
    logic [2:0]  perm;
    logic [11:0] target;
    logic [1:0]  home;
    status_t     status;
    logic [11:0] rtag;
  } rsp_word_t;

  typedef struct packed {
    logic [7:0]  ecc;
    logic [2:0]  perm;
    logic [8:0]  upper;
    logic [8:0]  lower;
    logic [30:0] base;
    logic [11:0] target;
    logic [1:0]  home;
    logic [7:0]  epoch;
    logic [25:0] tag_granule;
    logic [19:0] tag_pasid;
  } way_word_t;

  typedef struct packed {
    logic [2:0]  spare;
    logic [39:0] table_base;
    logic [7:0]  epoch;
    logic [11:0] ctag;
    logic        valid;
  } ctx_word_t;

  typedef struct packed {
    logic [8:0]  spare;
    logic [47:0] address;
    logic [6:0]  id;
  } fet_word_t;

  typedef struct packed {
    logic        error;
    logic [6:0]  id;
    way_word_t   word;
  } fil_word_t;

  typedef enum logic [3:0] {
    OP_CTX_WRITE = 4'd1,
    OP_CTX_CLEAR = 4'd2,
    OP_INV_KEY   = 4'd3,
    OP_INV_PASID = 4'd4,
    OP_INV_ALL   = 4'd5
  } opcode_t;

  typedef struct packed {
    logic [3:0]  status;
    logic [3:0]  opcode;
    logic [23:0] seq;
  } cpl_word_t;

  localparam logic [1:0] HOME_RESERVED = 2'd3;

  // --------------------------------------------------------------------
  // Key, bank and set
  // --------------------------------------------------------------------

  typedef struct packed {
    logic [35:0] granule;
    logic [19:0] pasid;
  } key_t;

  function automatic logic [9:0] key_hash(key_t key);
    logic [9:0] fold;
    fold = key.pasid[9:0] ^ key.pasid[19:10] ^ key.granule[19:10] ^ key.granule[29:20]
         ^ {4'b0, key.granule[35:30]};
    return key.granule[9:0] ^ fold;
  endfunction

  function automatic logic [1:0] key_bank(key_t key);
    logic [9:0] index;
    index = key_hash(key);
    return index[1:0];
  endfunction

  function automatic logic [7:0] key_set(key_t key);
    logic [9:0] index;
    index = key_hash(key);
    return index[9:2];
  endfunction

  function automatic logic [TAG_W-1:0] key_tag(key_t key);
    return {key.granule[35:10], key.pasid};
  endfunction

  // --------------------------------------------------------------------
  // SEC-DED (128,120) extended Hamming
  // --------------------------------------------------------------------

  // Hamming position of data bit j: the (j+1)-th integer above 2 that is no power of two
  function automatic logic [6:0] ecc_position(int j);
    int position;
    position = j + 3;
    for (int power = 2; power < 7; power++) begin
      if (position >= (1 << power)) begin
        position = position + 1;
      end
    end
    return 7'(position);
  endfunction

  function automatic logic [ECC_W-1:0] ecc_encode(logic [DATA_W-1:0] data);
    logic [ECC_W-1:0] check;
    logic [6:0]       position;
    check = '0;
    for (int j = 0; j < DATA_W; j++) begin
      position = ecc_position(j);
      for (int i = 0; i < 7; i++) begin
        if (position[i]) begin
          check[i] = check[i] ^ data[j];
        end
      end
    end
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

  // Nonzero when the stored word is not a clean codeword
  function automatic logic ecc_error(logic [WORD_W-1:0] word);
    logic [ECC_W-1:0] check;
    logic [6:0]       syndrome;
    logic             overall;
    check = ecc_encode(word[DATA_W-1:0]);
    syndrome = check[6:0] ^ word[DATA_W+6:DATA_W];
    overall = ^word;
    return (syndrome != 7'd0) || overall;
  endfunction

  // --------------------------------------------------------------------
  // Internal records
  // --------------------------------------------------------------------

  typedef enum logic [1:0] {
    INV_KEY   = 2'd0,
    INV_INDEX = 2'd1,
    INV_ALL   = 2'd2
  } inv_kind_t;

  typedef struct packed {
    logic [1:0]            lane;
    logic [2:0]            slot;
    logic                  is_retry;
    logic [FETCH_ID_W-1:0] entry;
    logic [7:0]            epoch;
    logic [6:0]            attr;
    logic [11:0]           rtag;
    logic [20:0]           offset;
    logic [7:0]            set;
    key_t                  key;
  } issue_rec_t;

  typedef enum logic {
    RES_RESULT  = 1'b0,
    RES_RELEASE = 1'b1
  } res_kind_t;

  typedef struct packed {
    logic [1:0] lane;
    logic [2:0] slot;
    res_kind_t  kind;
    rsp_word_t  word;
  } res_rec_t;

  typedef struct packed {
    logic                  is_retry;
    logic [FETCH_ID_W-1:0] entry;
    logic                  resolved;
  } done_rec_t;

  typedef enum logic {
    MQ_MISS   = 1'b0,
    MQ_MARKER = 1'b1
  } mq_kind_t;

  typedef struct packed {
    mq_kind_t              kind;
    logic [1:0]            marker_buf;
    logic [1:0]            lane;
    logic                  is_retry;
    logic [FETCH_ID_W-1:0] entry;
    logic [7:0]            epoch;
    logic [6:0]            attr;
    logic [11:0]           rtag;
    logic [20:0]           offset;
    key_t                  key;
  } miss_rec_t;

  // Resolved word from a descriptor, shared by the bank hit path and the replay path
  function automatic rsp_word_t resolve(way_word_t word, logic [20:0] offset,
                                        logic [11:0] rtag, logic [6:0] attr);
    rsp_word_t  result;
    logic [8:0] page;
    page = offset[20:12];
    result = '0;
    result.rtag = rtag;
    result.attr = attr;
    if (word.home == HOME_RESERVED) begin
      result.status = ST_DESC_FAULT;
    end else if (page < word.lower || page > word.upper) begin
      result.status = ST_BOUNDS;
    end else if ((attr[2:0] & ~word.perm) != 3'b000) begin
      result.status = ST_PERM;
    end else begin
      result.status = ST_OK;
      result.home = word.home;
      result.target = word.target;
      result.perm = word.perm;
      result.pa = {word.base, offset};
    end
    return result;
  endfunction

  function automatic rsp_word_t fault_word(status_t status, logic [11:0] rtag, logic [6:0] attr);
    rsp_word_t result;
    result = '0;
    result.rtag = rtag;
    result.attr = attr;
    result.status = status;
    return result;
  endfunction

endpackage
