// ============================================================================
// ccu_tb_pkg.sv : reference arithmetic and word formats for the testbench
// ============================================================================
package ccu_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------
  localparam int QUEUES  = 4096;
  localparam int CREDITS = 8;
  localparam int SWEEP   = 256;

  localparam bit [12:0] TARGET_BASE   = 13'h000;
  localparam bit [12:0] RATE_CTRL     = 13'h040;
  localparam bit [12:0] STALE_LIMIT   = 13'h041;
  localparam bit [12:0] STATUS        = 13'h042;
  localparam bit [12:0] CNT_RESERVED  = 13'h043;
  localparam bit [12:0] CNT_STALE     = 13'h044;
  localparam bit [12:0] CNT_PARITY    = 13'h045;
  localparam bit [12:0] CNT_ENQ_DROP  = 13'h046;
  localparam bit [12:0] CNT_DEFER     = 13'h047;
  localparam bit [12:0] TIME_LO       = 13'h048;
  localparam bit [12:0] TIME_HI       = 13'h049;
  localparam bit [12:0] SLOT_NOW      = 13'h04A;
  localparam bit [12:0] ID            = 13'h04F;

  localparam int F_TARGET   = 0;
  localparam int F_WEIGHT   = 1;
  localparam int F_ADD_STEP = 2;
  localparam int F_DEC_GAIN = 3;
  localparam int F_BURST    = 4;
  localparam int F_IMIN     = 5;
  localparam int F_IMAX     = 6;

  localparam bit [15:0] DEFAULT_INTERVAL = 16'h0400;

  function automatic bit [12:0] class_addr(int c, int field);
    return 13'(8 * c + field);
  endfunction

  function automatic bit listed(bit [12:0] addr);
    if (addr < 13'h040)
      return addr[2:0] != 3'd7;
    return (addr <= 13'h04A) || (addr == ID);
  endfunction

  function automatic bit [15:0] reset_value(bit [12:0] addr);
    if (addr < 13'h040) begin
      case (addr[2:0])
        3'd0:    return 16'h0640;
        3'd1:    return 16'd3;
        3'd2:    return 16'd16;
        3'd3:    return 16'd16;
        3'd4:    return 16'd8;
        3'd5:    return 16'h0080;
        3'd6:    return 16'hFFFF;
        default: return 16'h0000;
      endcase
    end
    case (addr)
      RATE_CTRL:   return 16'h0021;
      STALE_LIMIT: return 16'hFFFF;
      ID:          return 16'hCC01;
      default:     return 16'h0000;
    endcase
  endfunction

  // Bits that a write stores
  function automatic bit [15:0] write_mask(bit [12:0] addr);
    if (addr < 13'h040) begin
      case (addr[2:0])
        3'd0, 3'd5, 3'd6: return 16'hFFFF;
        3'd1:             return 16'h000F;
        3'd2, 3'd3:       return 16'h00FF;
        3'd4:             return 16'h003F;
        default:          return 16'h0000;
      endcase
    end
    case (addr)
      RATE_CTRL:   return 16'h00F1;
      STALE_LIMIT: return 16'hFFFF;
      default:     return 16'h0000;
    endcase
  endfunction

  function automatic bit is_counter(bit [12:0] addr);
    return addr >= CNT_RESERVED && addr <= CNT_DEFER;
  endfunction

  // --------------------------------------------------------------------------
  // Queue helpers
  // --------------------------------------------------------------------------
  function automatic bit [3:0] bank_of(bit [11:0] queue);
    return queue[3:0] ^ queue[7:4] ^ queue[11:8];
  endfunction

  function automatic bit [23:0] to_gray(bit [23:0] value);
    return value ^ (value >> 1);
  endfunction

  // --------------------------------------------------------------------------
  // Words
  // --------------------------------------------------------------------------
  function automatic bit [63:0] latency_record(bit [11:0] queue, bit [23:0] send, bit [23:0] arrival);
    return {2'b01, queue, send, arrival, 2'b00};
  endfunction

  function automatic bit [63:0] config_record(bit write, bit [12:0] addr, bit [15:0] data);
    bit [63:0] word;
    word = '0;
    word[63:62] = 2'b10;
    word[61] = write;
    word[60:48] = addr;
    word[15:0] = data;
    return word;
  endfunction

  function automatic bit [31:0] enqueue_word(bit [1:0] kind, bit [11:0] queue);
    return {kind, 18'd0, queue};
  endfunction

  // --------------------------------------------------------------------------
  // Rate law reference
  // --------------------------------------------------------------------------
  function automatic bit [15:0] sample_of(bit [23:0] send, bit [23:0] arrival);
    bit [23:0] delay;
    delay = arrival - send;
    if (delay > 24'd4095)
      delay = 24'd4095;
    return {delay[11:0], 4'b0000};
  endfunction

  function automatic bit [15:0] ewma(bit [15:0] average, bit [15:0] sample, int weight);
    logic signed [17:0] diff;
    logic signed [17:0] next;
    int shift;
    shift = weight > 8 ? 8 : weight;
    diff = $signed({2'b00, sample}) - $signed({2'b00, average});
    next = $signed({2'b00, average}) + (diff >>> shift);
    return next[15:0];
  endfunction

  function automatic bit [19:0] dither(bit [13:0] slot, bit [11:0] queue);
    bit [27:0] product;
    product = 28'(slot) * 28'd10125;
    return {product[13:0], queue[5:0]};
  endfunction

  function automatic bit [15:0] aimd(bit [15:0] interval, bit [15:0] average, bit [15:0] target,
                                     bit [7:0] add_step, bit [7:0] dec_gain,
                                     bit [15:0] imin, bit [15:0] imax, bit [19:0] r);
    bit [40:0] product;
    bit [24:0] step;
    bit [24:0] grown;
    bit [16:0] shrunk;
    if (average < target) begin
      product = 41'(add_step) * 41'(interval) * 41'(interval) + 41'(r);
      step = 25'(product >> 20);
      if (step > 25'(interval >> 1))
        step = 25'(interval >> 1);
      shrunk = 17'(interval) - 17'(step);
      return (shrunk < 17'(imin)) ? imin : shrunk[15:0];
    end
    product = 41'(dec_gain) * 41'(interval) * 41'(average - target) + 41'(r >> 4);
    step = 25'(product >> 16);
    grown = 25'(interval) + step;
    return (grown > 25'(imax)) ? imax : grown[15:0];
  endfunction

  // Signed distance a - b on a ring of 2^bits
  function automatic int ring_diff(int a, int b, int bits);
    int d;
    d = (a - b) & ((1 << bits) - 1);
    if (d >= (1 << (bits - 1)))
      d = d - (1 << bits);
    return d;
  endfunction

endpackage
