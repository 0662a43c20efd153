// ----------------------------------------------------------------------------
// nsp_sequencer.sv  fixed pass schedule of the engine
// ----------------------------------------------------------------------------

module nsp_sequencer #(
  parameter int LANES       = 4,
  parameter int SLOTS       = (8 + LANES - 1) / LANES,
  parameter int SLOT_BITS   = SLOTS > 1 ? $clog2(SLOTS) : 1,
  parameter int SOURCES     = LANES * (SLOTS + 1) + 3,
  parameter int FLOATS      = 20
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   start,
  output logic                   start_ready,
  output logic                   busy,

  output logic                   cbuf_request,
  output logic                   cbuf_write,
  output logic [5:0]             cbuf_address,
  output logic                   hbuf_request,
  output logic                   hbuf_write,
  output logic [5:0]             hbuf_address,
  output logic                   vbuf_request,
  output logic                   vbuf_write,
  output logic [5:0]             vbuf_address,
  output logic                   pbuf_request,
  output logic                   pbuf_write,
  output logic [5:0]             pbuf_address,
  output logic                   ubuf_request,
  output logic                   ubuf_write,
  output logic [5:0]             ubuf_address,
  output logic                   write_capture,
  output logic [7:0]             write_mask,

  output logic                   element_load,
  output logic [2:0]             element_source,
  output logic [2:0]             element_index,
  output logic [2:0]             element_column,
  output logic                   element_conjugate,

  output logic [LANES-1:0]       op_enable,
  output logic [SLOT_BITS-1:0]   op_slot,
  output logic [SLOT_BITS-1:0]   op_accumulator,
  output logic [1:0]             op_a_source,
  output logic                   op_a_conjugate,
  output logic [2:0]             op_b_source,
  output logic                   op_b_conjugate,
  output logic [2:0]             op_word_source,
  output logic                   op_word_broadcast,
  output logic [2:0]             op_word_element,
  output logic [1:0]             op_base,
  output logic                   op_addend_source,
  output logic                   op_addend_conjugate,
  output logic [4:0]             op_addend_shift,
  output logic                   op_addend_from_bus,
  output logic                   op_negate,
  output logic                   op_accumulate,
  output logic                   op_writeback,
  output logic [6:0]             op_shift,
  output logic                   op_shift_from_bus,
  output logic [1:0]             op_destination,
  output logic [2:0]             op_gram_index,
  output logic                   op_gram_orientation,
  output logic                   op_gram_hermitian,
  output logic [2:0]             gram_write_index,
  output logic                   gram_write_orientation,

  output logic                   span_enable,
  output logic [2:0]             span_kind,
  output logic                   span_first,
  output logic                   span_last,
  output logic                   span_product,
  output logic [2:0]             span_e_row,
  output logic [2:0]             span_e_column,
  output logic [2:0]             span_b_row,
  output logic [2:0]             span_b_column,
  output logic [2:0]             span_write_row,
  output logic [2:0]             span_write_column,
  output logic [2:0]             span_gram_row,
  output logic [2:0]             span_gram_column,

  output logic                   command_valid,
  output logic [3:0]             command_operation,
  output logic [4:0]             command_destination,
  output logic [FLOATS-1:0]      command_first,
  output logic [FLOATS-1:0]      command_second,
  output logic [FLOATS-1:0]      command_third,
  output logic [SOURCES-1:0]     command_source,
  output logic [9:0]             command_immediate,
  output logic [3:0]             command_flags,

  output logic                   beat_valid,
  output logic                   beat_last,
  output logic [SLOT_BITS-1:0]   beat_slot
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------

  localparam logic [13:0] LAST_CYCLE = 14'd8686;

  localparam logic [4:0] KIND_NORM    = 5'd0;
  localparam logic [4:0] KIND_REF     = 5'd1;
  localparam logic [4:0] KIND_QDOT    = 5'd2;
  localparam logic [4:0] KIND_QUPD    = 5'd3;
  localparam logic [4:0] KIND_VDOT    = 5'd4;
  localparam logic [4:0] KIND_FUSED   = 5'd5;
  localparam logic [4:0] KIND_LAST    = 5'd6;
  localparam logic [4:0] KIND_GRAM    = 5'd7;
  localparam logic [4:0] KIND_FLUSH   = 5'd8;
  localparam logic [4:0] KIND_CHOL    = 5'd9;
  localparam logic [4:0] KIND_CHOLL   = 5'd10;
  localparam logic [4:0] KIND_TDIAG   = 5'd11;
  localparam logic [4:0] KIND_TROW    = 5'd12;
  localparam logic [4:0] KIND_TSCALE  = 5'd13;
  localparam logic [4:0] KIND_BDIAG   = 5'd14;
  localparam logic [4:0] KIND_BCOL    = 5'd15;
  localparam logic [4:0] KIND_SQL     = 5'd16;
  localparam logic [4:0] KIND_SQD     = 5'd17;
  localparam logic [4:0] KIND_KAPPA   = 5'd18;
  localparam logic [4:0] KIND_WEIGHTS = 5'd19;

  localparam logic [2:0] MEMORY_CBUF = 3'd0;
  localparam logic [2:0] MEMORY_HBUF = 3'd1;
  localparam logic [2:0] MEMORY_VBUF = 3'd2;
  localparam logic [2:0] MEMORY_PBUF = 3'd3;
  localparam logic [2:0] MEMORY_UBUF = 3'd4;
  localparam logic [2:0] SOURCE_GRAM = 3'd5;

  localparam logic [1:0] A_ZERO    = 2'd0;
  localparam logic [1:0] A_ELEMENT = 2'd1;
  localparam logic [1:0] A_SCALAR  = 2'd2;
  localparam logic [1:0] A_SQUARE  = 2'd3;

  localparam logic [2:0] B_ZERO        = 3'd0;
  localparam logic [2:0] B_WORD        = 3'd1;
  localparam logic [2:0] B_KEPT        = 3'd2;
  localparam logic [2:0] B_OUTPUT      = 3'd3;
  localparam logic [2:0] B_GRAM        = 3'd4;
  localparam logic [2:0] B_ONE         = 3'd5;
  localparam logic [2:0] B_WORD_OR_ONE = 3'd6;

  localparam logic [1:0] BASE_ZERO        = 2'd0;
  localparam logic [1:0] BASE_ACCUMULATOR = 2'd1;
  localparam logic [1:0] BASE_ADDEND      = 2'd2;

  localparam logic [1:0] DESTINATION_OUTPUT = 2'd0;
  localparam logic [1:0] DESTINATION_KEPT   = 2'd1;
  localparam logic [1:0] DESTINATION_GRAM   = 2'd2;

  localparam logic GRAM_ROW    = 1'b0;
  localparam logic GRAM_COLUMN = 1'b1;

  // --------------------------------------------------------------------------
  // Schedule tables
  // --------------------------------------------------------------------------
  // The tables between the two marker lines are written by
  // model/schedule.py --update-rtl and checked by model/tests.

  // schedule tables begin
  // pass table: start cycle, kind, parameter, variant (model/schedule.py --rtl)
  function automatic logic [23:0] pass_entry(input logic [6:0] index);
    case (index)
      7'd0  : pass_entry = {14'd0, 5'd0, 3'd0, 2'd0};  // N1
      7'd1  : pass_entry = {14'd143, 5'd0, 3'd0, 2'd1};  // N2
      7'd2  : pass_entry = {14'd285, 5'd1, 3'd0, 2'd0};  // Q0.REF
      7'd3  : pass_entry = {14'd349, 5'd2, 3'd0, 2'd0};  // Q0.DOT
      7'd4  : pass_entry = {14'd480, 5'd3, 3'd0, 2'd0};  // Q0.UPD
      7'd5  : pass_entry = {14'd692, 5'd1, 3'd1, 2'd0};  // Q1.REF
      7'd6  : pass_entry = {14'd756, 5'd2, 3'd1, 2'd0};  // Q1.DOT
      7'd7  : pass_entry = {14'd885, 5'd3, 3'd1, 2'd0};  // Q1.UPD
      7'd8  : pass_entry = {14'd1094, 5'd1, 3'd2, 2'd0};  // Q2.REF
      7'd9  : pass_entry = {14'd1158, 5'd2, 3'd2, 2'd0};  // Q2.DOT
      7'd10 : pass_entry = {14'd1285, 5'd3, 3'd2, 2'd0};  // Q2.UPD
      7'd11 : pass_entry = {14'd1491, 5'd1, 3'd3, 2'd0};  // Q3.REF
      7'd12 : pass_entry = {14'd1563, 5'd2, 3'd3, 2'd0};  // Q3.DOT
      7'd13 : pass_entry = {14'd1627, 5'd3, 3'd3, 2'd0};  // Q3.UPD
      7'd14 : pass_entry = {14'd1771, 5'd1, 3'd4, 2'd0};  // Q4.REF
      7'd15 : pass_entry = {14'd1843, 5'd2, 3'd4, 2'd0};  // Q4.DOT
      7'd16 : pass_entry = {14'd1906, 5'd3, 3'd4, 2'd0};  // Q4.UPD
      7'd17 : pass_entry = {14'd2048, 5'd1, 3'd5, 2'd0};  // Q5.REF
      7'd18 : pass_entry = {14'd2120, 5'd2, 3'd5, 2'd0};  // Q5.DOT
      7'd19 : pass_entry = {14'd2182, 5'd3, 3'd5, 2'd0};  // Q5.UPD
      7'd20 : pass_entry = {14'd2322, 5'd1, 3'd6, 2'd0};  // Q6.REF
      7'd21 : pass_entry = {14'd2394, 5'd2, 3'd6, 2'd0};  // Q6.DOT
      7'd22 : pass_entry = {14'd2455, 5'd3, 3'd6, 2'd0};  // Q6.UPD
      7'd23 : pass_entry = {14'd2593, 5'd1, 3'd7, 2'd0};  // Q7.REF
      7'd24 : pass_entry = {14'd2657, 5'd4, 3'd0, 2'd0};  // P.DOT
      7'd25 : pass_entry = {14'd2788, 5'd5, 3'd0, 2'd0};  // P0
      7'd26 : pass_entry = {14'd3051, 5'd5, 3'd1, 2'd0};  // P1
      7'd27 : pass_entry = {14'd3310, 5'd5, 3'd2, 2'd0};  // P2
      7'd28 : pass_entry = {14'd3565, 5'd5, 3'd3, 2'd0};  // P3
      7'd29 : pass_entry = {14'd3816, 5'd5, 3'd4, 2'd0};  // P4
      7'd30 : pass_entry = {14'd4063, 5'd5, 3'd5, 2'd0};  // P5
      7'd31 : pass_entry = {14'd4306, 5'd5, 3'd6, 2'd0};  // P6
      7'd32 : pass_entry = {14'd4545, 5'd6, 3'd7, 2'd0};  // P7
      7'd33 : pass_entry = {14'd4659, 5'd0, 3'd0, 2'd2};  // G.D
      7'd34 : pass_entry = {14'd4805, 5'd8, 3'd0, 2'd0};  // G.F
      7'd35 : pass_entry = {14'd4813, 5'd7, 3'd0, 2'd0};  // G.0
      7'd36 : pass_entry = {14'd4925, 5'd7, 3'd1, 2'd0};  // G.1
      7'd37 : pass_entry = {14'd5037, 5'd7, 3'd2, 2'd0};  // G.2
      7'd38 : pass_entry = {14'd5149, 5'd7, 3'd3, 2'd0};  // G.3
      7'd39 : pass_entry = {14'd5205, 5'd7, 3'd4, 2'd0};  // G.4
      7'd40 : pass_entry = {14'd5261, 5'd7, 3'd5, 2'd0};  // G.5
      7'd41 : pass_entry = {14'd5317, 5'd7, 3'd6, 2'd0};  // G.6
      7'd42 : pass_entry = {14'd5373, 5'd9, 3'd0, 2'd0};  // C.0
      7'd43 : pass_entry = {14'd5385, 5'd10, 3'd0, 2'd0};  // C.0.L
      7'd44 : pass_entry = {14'd5388, 5'd9, 3'd1, 2'd0};  // C.1
      7'd45 : pass_entry = {14'd5402, 5'd10, 3'd1, 2'd0};  // C.1.L
      7'd46 : pass_entry = {14'd5404, 5'd9, 3'd2, 2'd0};  // C.2
      7'd47 : pass_entry = {14'd5420, 5'd10, 3'd2, 2'd0};  // C.2.L
      7'd48 : pass_entry = {14'd5422, 5'd9, 3'd3, 2'd0};  // C.3
      7'd49 : pass_entry = {14'd5440, 5'd10, 3'd3, 2'd0};  // C.3.L
      7'd50 : pass_entry = {14'd5441, 5'd9, 3'd4, 2'd0};  // C.4
      7'd51 : pass_entry = {14'd5456, 5'd10, 3'd4, 2'd0};  // C.4.L
      7'd52 : pass_entry = {14'd5457, 5'd9, 3'd5, 2'd0};  // C.5
      7'd53 : pass_entry = {14'd5473, 5'd10, 3'd5, 2'd0};  // C.5.L
      7'd54 : pass_entry = {14'd5474, 5'd9, 3'd6, 2'd0};  // C.6
      7'd55 : pass_entry = {14'd5491, 5'd10, 3'd6, 2'd0};  // C.6.L
      7'd56 : pass_entry = {14'd5492, 5'd9, 3'd7, 2'd0};  // C.7
      7'd57 : pass_entry = {14'd5514, 5'd11, 3'd0, 2'd0};  // C.T0
      7'd58 : pass_entry = {14'd5516, 5'd11, 3'd1, 2'd0};  // C.T1
      7'd59 : pass_entry = {14'd5518, 5'd11, 3'd2, 2'd0};  // C.T2
      7'd60 : pass_entry = {14'd5520, 5'd11, 3'd3, 2'd0};  // C.T3
      7'd61 : pass_entry = {14'd5522, 5'd11, 3'd4, 2'd0};  // C.T4
      7'd62 : pass_entry = {14'd5524, 5'd11, 3'd5, 2'd0};  // C.T5
      7'd63 : pass_entry = {14'd5526, 5'd11, 3'd6, 2'd0};  // C.T6
      7'd64 : pass_entry = {14'd5528, 5'd11, 3'd7, 2'd0};  // C.T7
      7'd65 : pass_entry = {14'd5529, 5'd12, 3'd1, 2'd0};  // C.R1
      7'd66 : pass_entry = {14'd5533, 5'd13, 3'd1, 2'd0};  // C.R1.T
      7'd67 : pass_entry = {14'd5536, 5'd12, 3'd2, 2'd0};  // C.R2
      7'd68 : pass_entry = {14'd5541, 5'd13, 3'd2, 2'd0};  // C.R2.T
      7'd69 : pass_entry = {14'd5543, 5'd12, 3'd3, 2'd0};  // C.R3
      7'd70 : pass_entry = {14'd5549, 5'd13, 3'd3, 2'd0};  // C.R3.T
      7'd71 : pass_entry = {14'd5550, 5'd12, 3'd4, 2'd0};  // C.R4
      7'd72 : pass_entry = {14'd5557, 5'd13, 3'd4, 2'd0};  // C.R4.T
      7'd73 : pass_entry = {14'd5558, 5'd12, 3'd5, 2'd0};  // C.R5
      7'd74 : pass_entry = {14'd5571, 5'd13, 3'd5, 2'd0};  // C.R5.T
      7'd75 : pass_entry = {14'd5573, 5'd12, 3'd6, 2'd0};  // C.R6
      7'd76 : pass_entry = {14'd5588, 5'd13, 3'd6, 2'd0};  // C.R6.T
      7'd77 : pass_entry = {14'd5590, 5'd12, 3'd7, 2'd0};  // C.R7
      7'd78 : pass_entry = {14'd5607, 5'd13, 3'd7, 2'd0};  // C.R7.T
      7'd79 : pass_entry = {14'd5609, 5'd14, 3'd0, 2'd0};  // C.BD
      7'd80 : pass_entry = {14'd5653, 5'd15, 3'd0, 2'd0};  // C.B0
      7'd81 : pass_entry = {14'd5669, 5'd15, 3'd1, 2'd0};  // C.B1
      7'd82 : pass_entry = {14'd5683, 5'd15, 3'd2, 2'd0};  // C.B2
      7'd83 : pass_entry = {14'd5695, 5'd15, 3'd3, 2'd0};  // C.B3
      7'd84 : pass_entry = {14'd5705, 5'd15, 3'd4, 2'd0};  // C.B4
      7'd85 : pass_entry = {14'd5709, 5'd15, 3'd5, 2'd0};  // C.B5
      7'd86 : pass_entry = {14'd5712, 5'd15, 3'd6, 2'd0};  // C.B6
      7'd87 : pass_entry = {14'd5714, 5'd15, 3'd7, 2'd0};  // C.B7
      7'd88 : pass_entry = {14'd5715, 5'd16, 3'd0, 2'd0};  // C.SL
      7'd89 : pass_entry = {14'd5745, 5'd17, 3'd0, 2'd0};  // C.SD
      7'd90 : pass_entry = {14'd5797, 5'd18, 3'd0, 2'd0};  // C.K
      7'd91 : pass_entry = {14'd5812, 5'd19, 3'd0, 2'd0};  // W
      7'd92 : pass_entry = {14'd6708, 5'd4, 3'd0, 2'd1};  // M.DOT
      7'd93 : pass_entry = {14'd6823, 5'd5, 3'd7, 2'd1};  // M7
      7'd94 : pass_entry = {14'd7058, 5'd5, 3'd6, 2'd1};  // M6
      7'd95 : pass_entry = {14'd7297, 5'd5, 3'd5, 2'd1};  // M5
      7'd96 : pass_entry = {14'd7540, 5'd5, 3'd4, 2'd1};  // M4
      7'd97 : pass_entry = {14'd7787, 5'd5, 3'd3, 2'd1};  // M3
      7'd98 : pass_entry = {14'd8038, 5'd5, 3'd2, 2'd1};  // M2
      7'd99 : pass_entry = {14'd8293, 5'd5, 3'd1, 2'd1};  // M1
      7'd100: pass_entry = {14'd8552, 5'd6, 3'd0, 2'd1};  // M0
      default: pass_entry = {14'h3fff, 10'd0};
    endcase
  endfunction

  // scalar command table: cycle, operation, destination, first, second, third,
  // source, immediate, flags (model/schedule.py --rtl)
  function automatic logic [56:0] command_entry(input logic [8:0] index);
    case (index)
      9'd0  : command_entry = {14'd6, 4'd0, 5'd5, 5'd0, 5'd0, 5'd0, 5'd2, 10'd1, 4'd0};  // R2.0
      9'd1  : command_entry = {14'd8, 4'd5, 5'd6, 5'd5, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // RR2.0
      9'd2  : command_entry = {14'd133, 4'd0, 5'd4, 5'd0, 5'd0, 5'd0, 5'd0, 10'd1, 4'd0};  // F.0
      9'd3  : command_entry = {14'd134, 4'd0, 5'd7, 5'd0, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // sA.x0
      9'd4  : command_entry = {14'd136, 4'd0, 5'd8, 5'd0, 5'd0, 5'd0, 5'd3, 10'd0, 4'd0};  // sA.x1
      9'd5  : command_entry = {14'd138, 4'd0, 5'd10, 5'd0, 5'd0, 5'd0, 5'd6, 10'd0, 4'd0};  // sA.x2
      9'd6  : command_entry = {14'd139, 4'd8, 5'd9, 5'd7, 5'd8, 5'd0, 5'd0, 10'd0, 4'd0};  // sA.max.m1
      9'd7  : command_entry = {14'd140, 4'd0, 5'd11, 5'd0, 5'd0, 5'd0, 5'd9, 10'd0, 4'd0};  // sA.x3
      9'd8  : command_entry = {14'd141, 4'd8, 5'd9, 5'd9, 5'd10, 5'd0, 5'd0, 10'd0, 4'd0};  // sA.max.m2
      9'd9  : command_entry = {14'd142, 4'd0, 5'd12, 5'd0, 5'd0, 5'd0, 5'd1, 10'd0, 4'd0};  // sA.x4
      9'd10 : command_entry = {14'd143, 4'd8, 5'd9, 5'd9, 5'd11, 5'd0, 5'd0, 10'd0, 4'd0};  // sA.max.m3
      9'd11 : command_entry = {14'd144, 4'd0, 5'd13, 5'd0, 5'd0, 5'd0, 5'd4, 10'd0, 4'd0};  // sA.x5
      9'd12 : command_entry = {14'd145, 4'd8, 5'd9, 5'd9, 5'd12, 5'd0, 5'd0, 10'd0, 4'd0};  // sA.max.m4
      9'd13 : command_entry = {14'd146, 4'd0, 5'd14, 5'd0, 5'd0, 5'd0, 5'd7, 10'd0, 4'd0};  // sA.x6
      9'd14 : command_entry = {14'd147, 4'd8, 5'd9, 5'd9, 5'd13, 5'd0, 5'd0, 10'd0, 4'd0};  // sA.max.m5
      9'd15 : command_entry = {14'd148, 4'd0, 5'd15, 5'd0, 5'd0, 5'd0, 5'd10, 10'd0, 4'd0};  // sA.x7
      9'd16 : command_entry = {14'd149, 4'd8, 5'd9, 5'd9, 5'd14, 5'd0, 5'd0, 10'd0, 4'd0};  // sA.max.m6
      9'd17 : command_entry = {14'd150, 4'd8, 5'd9, 5'd9, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // sA.max.m7
      9'd18 : command_entry = {14'd151, 4'd10, 5'd7, 5'd9, 5'd0, 5'd0, 5'd0, 10'd898, 4'd2};  // sA.E
      9'd19 : command_entry = {14'd152, 4'd11, 5'd7, 5'd7, 5'd0, 5'd0, 5'd0, 10'd997, 4'd0};  // sA.E27
      9'd20 : command_entry = {14'd153, 4'd11, 5'd7, 5'd0, 5'd7, 5'd0, 5'd0, 10'd0, 4'd12};  // sA.half
      9'd21 : command_entry = {14'd154, 4'd12, 5'd7, 5'd7, 5'd0, 5'd0, 5'd0, 10'd1011, 4'd0};  // sA.low
      9'd22 : command_entry = {14'd155, 4'd12, 5'd7, 5'd7, 5'd0, 5'd0, 5'd0, 10'd5, 4'd1};  // sA.high
      9'd23 : command_entry = {14'd156, 4'd11, 5'd1, 5'd0, 5'd7, 5'd0, 5'd0, 10'd0, 4'd1};  // sA.neg
      9'd24 : command_entry = {14'd157, 4'd3, 5'd7, 5'd4, 5'd5, 5'd0, 5'd0, 10'd0, 4'd0};  // P.0
      9'd25 : command_entry = {14'd160, 4'd4, 5'd8, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // Q.0
      9'd26 : command_entry = {14'd164, 4'd3, 5'd9, 5'd7, 5'd8, 5'd0, 5'd0, 10'd0, 4'd0};  // q.0
      9'd27 : command_entry = {14'd167, 4'd1, 5'd10, 5'd4, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // V.0
      9'd28 : command_entry = {14'd168, 4'd1, 5'd14, 5'd5, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // W.0
      9'd29 : command_entry = {14'd169, 4'd4, 5'd11, 5'd10, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // D.0
      9'd30 : command_entry = {14'd170, 4'd3, 5'd15, 5'd14, 5'd6, 5'd0, 5'd0, 10'd0, 4'd0};  // Z.0
      9'd31 : command_entry = {14'd173, 4'd9, 5'd0, 5'd11, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // d.0
      9'd32 : command_entry = {14'd174, 4'd3, 5'd7, 5'd11, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // G.0
      9'd33 : command_entry = {14'd175, 4'd6, 5'd8, 5'd2, 5'd0, 5'd11, 5'd0, 10'd0, 4'd0};  // K.0
      9'd34 : command_entry = {14'd177, 4'd6, 5'd9, 5'd7, 5'd8, 5'd5, 5'd0, 10'd0, 4'd0};  // g.0
      9'd35 : command_entry = {14'd276, 4'd0, 5'd7, 5'd0, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // sC.x0
      9'd36 : command_entry = {14'd278, 4'd0, 5'd8, 5'd0, 5'd0, 5'd0, 5'd3, 10'd0, 4'd0};  // sC.x1
      9'd37 : command_entry = {14'd280, 4'd0, 5'd10, 5'd0, 5'd0, 5'd0, 5'd6, 10'd0, 4'd0};  // sC.x2
      9'd38 : command_entry = {14'd281, 4'd8, 5'd6, 5'd7, 5'd8, 5'd0, 5'd0, 10'd0, 4'd0};  // sC.max.m1
      9'd39 : command_entry = {14'd282, 4'd0, 5'd11, 5'd0, 5'd0, 5'd0, 5'd9, 10'd0, 4'd0};  // sC.x3
      9'd40 : command_entry = {14'd283, 4'd8, 5'd6, 5'd6, 5'd10, 5'd0, 5'd0, 10'd0, 4'd0};  // sC.max.m2
      9'd41 : command_entry = {14'd284, 4'd0, 5'd12, 5'd0, 5'd0, 5'd0, 5'd1, 10'd0, 4'd0};  // sC.x4
      9'd42 : command_entry = {14'd285, 4'd8, 5'd6, 5'd6, 5'd11, 5'd0, 5'd0, 10'd0, 4'd0};  // sC.max.m3
      9'd43 : command_entry = {14'd286, 4'd0, 5'd13, 5'd0, 5'd0, 5'd0, 5'd4, 10'd0, 4'd0};  // sC.x5
      9'd44 : command_entry = {14'd287, 4'd8, 5'd6, 5'd6, 5'd12, 5'd0, 5'd0, 10'd0, 4'd0};  // sC.max.m4
      9'd45 : command_entry = {14'd288, 4'd0, 5'd14, 5'd0, 5'd0, 5'd0, 5'd7, 10'd0, 4'd0};  // sC.x6
      9'd46 : command_entry = {14'd289, 4'd8, 5'd6, 5'd6, 5'd13, 5'd0, 5'd0, 10'd0, 4'd0};  // sC.max.m5
      9'd47 : command_entry = {14'd290, 4'd0, 5'd15, 5'd0, 5'd0, 5'd0, 5'd10, 10'd0, 4'd0};  // sC.x7
      9'd48 : command_entry = {14'd291, 4'd8, 5'd6, 5'd6, 5'd14, 5'd0, 5'd0, 10'd0, 4'd0};  // sC.max.m6
      9'd49 : command_entry = {14'd292, 4'd8, 5'd6, 5'd6, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // sC.max.m7
      9'd50 : command_entry = {14'd293, 4'd10, 5'd7, 5'd6, 5'd0, 5'd0, 5'd0, 10'd898, 4'd2};  // sC.E
      9'd51 : command_entry = {14'd294, 4'd11, 5'd7, 5'd7, 5'd0, 5'd0, 5'd0, 10'd997, 4'd0};  // sC.E27
      9'd52 : command_entry = {14'd295, 4'd11, 5'd7, 5'd0, 5'd7, 5'd0, 5'd0, 10'd0, 4'd12};  // sC.half
      9'd53 : command_entry = {14'd296, 4'd12, 5'd7, 5'd7, 5'd0, 5'd0, 5'd0, 10'd1011, 4'd0};  // sC.low
      9'd54 : command_entry = {14'd297, 4'd12, 5'd7, 5'd7, 5'd0, 5'd0, 5'd0, 10'd5, 4'd1};  // sC.high
      9'd55 : command_entry = {14'd298, 4'd11, 5'd2, 5'd0, 5'd7, 5'd0, 5'd0, 10'd0, 4'd1};  // sC.neg
      9'd56 : command_entry = {14'd351, 4'd9, 5'd0, 5'd9, 5'd0, 5'd5, 5'd0, 10'd0, 4'd8};  // g.0.fixed
      9'd57 : command_entry = {14'd352, 4'd9, 5'd0, 5'd0, 5'd1, 5'd0, 5'd0, 10'd0, 4'd4};  // sA.fixed
      9'd58 : command_entry = {14'd491, 4'd0, 5'd5, 5'd0, 5'd0, 5'd0, 5'd5, 10'd1, 4'd0};  // R2.1
      9'd59 : command_entry = {14'd493, 4'd5, 5'd6, 5'd5, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // RR2.1
      9'd60 : command_entry = {14'd677, 4'd0, 5'd4, 5'd0, 5'd0, 5'd0, 5'd3, 10'd1, 4'd0};  // F.1
      9'd61 : command_entry = {14'd679, 4'd3, 5'd7, 5'd4, 5'd5, 5'd0, 5'd0, 10'd0, 4'd0};  // P.1
      9'd62 : command_entry = {14'd682, 4'd4, 5'd8, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // Q.1
      9'd63 : command_entry = {14'd686, 4'd3, 5'd9, 5'd7, 5'd8, 5'd0, 5'd0, 10'd0, 4'd0};  // q.1
      9'd64 : command_entry = {14'd689, 4'd1, 5'd10, 5'd4, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // V.1
      9'd65 : command_entry = {14'd690, 4'd1, 5'd14, 5'd5, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // W.1
      9'd66 : command_entry = {14'd691, 4'd4, 5'd11, 5'd10, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // D.1
      9'd67 : command_entry = {14'd692, 4'd3, 5'd15, 5'd14, 5'd6, 5'd0, 5'd0, 10'd0, 4'd0};  // Z.1
      9'd68 : command_entry = {14'd695, 4'd9, 5'd0, 5'd11, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // d.1
      9'd69 : command_entry = {14'd696, 4'd3, 5'd7, 5'd11, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // G.1
      9'd70 : command_entry = {14'd697, 4'd6, 5'd8, 5'd2, 5'd0, 5'd11, 5'd0, 10'd0, 4'd0};  // K.1
      9'd71 : command_entry = {14'd699, 4'd6, 5'd9, 5'd7, 5'd8, 5'd5, 5'd0, 10'd0, 4'd0};  // g.1
      9'd72 : command_entry = {14'd758, 4'd9, 5'd0, 5'd9, 5'd0, 5'd5, 5'd0, 10'd0, 4'd8};  // g.1.fixed
      9'd73 : command_entry = {14'd896, 4'd0, 5'd5, 5'd0, 5'd0, 5'd0, 5'd8, 10'd1, 4'd0};  // R2.2
      9'd74 : command_entry = {14'd898, 4'd5, 5'd6, 5'd5, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // RR2.2
      9'd75 : command_entry = {14'd1079, 4'd0, 5'd4, 5'd0, 5'd0, 5'd0, 5'd6, 10'd1, 4'd0};  // F.2
      9'd76 : command_entry = {14'd1081, 4'd3, 5'd7, 5'd4, 5'd5, 5'd0, 5'd0, 10'd0, 4'd0};  // P.2
      9'd77 : command_entry = {14'd1084, 4'd4, 5'd8, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // Q.2
      9'd78 : command_entry = {14'd1088, 4'd3, 5'd9, 5'd7, 5'd8, 5'd0, 5'd0, 10'd0, 4'd0};  // q.2
      9'd79 : command_entry = {14'd1091, 4'd1, 5'd10, 5'd4, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // V.2
      9'd80 : command_entry = {14'd1092, 4'd1, 5'd14, 5'd5, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // W.2
      9'd81 : command_entry = {14'd1093, 4'd4, 5'd11, 5'd10, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // D.2
      9'd82 : command_entry = {14'd1094, 4'd3, 5'd15, 5'd14, 5'd6, 5'd0, 5'd0, 10'd0, 4'd0};  // Z.2
      9'd83 : command_entry = {14'd1097, 4'd9, 5'd0, 5'd11, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // d.2
      9'd84 : command_entry = {14'd1098, 4'd3, 5'd7, 5'd11, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // G.2
      9'd85 : command_entry = {14'd1099, 4'd6, 5'd8, 5'd2, 5'd0, 5'd11, 5'd0, 10'd0, 4'd0};  // K.2
      9'd86 : command_entry = {14'd1101, 4'd6, 5'd9, 5'd7, 5'd8, 5'd5, 5'd0, 10'd0, 4'd0};  // g.2
      9'd87 : command_entry = {14'd1160, 4'd9, 5'd0, 5'd9, 5'd0, 5'd5, 5'd0, 10'd0, 4'd8};  // g.2.fixed
      9'd88 : command_entry = {14'd1296, 4'd0, 5'd5, 5'd0, 5'd0, 5'd0, 5'd11, 10'd1, 4'd0};  // R2.3
      9'd89 : command_entry = {14'd1298, 4'd5, 5'd6, 5'd5, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // RR2.3
      9'd90 : command_entry = {14'd1476, 4'd0, 5'd4, 5'd0, 5'd0, 5'd0, 5'd9, 10'd1, 4'd0};  // F.3
      9'd91 : command_entry = {14'd1478, 4'd3, 5'd7, 5'd4, 5'd5, 5'd0, 5'd0, 10'd0, 4'd0};  // P.3
      9'd92 : command_entry = {14'd1481, 4'd4, 5'd8, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // Q.3
      9'd93 : command_entry = {14'd1485, 4'd3, 5'd9, 5'd7, 5'd8, 5'd0, 5'd0, 10'd0, 4'd0};  // q.3
      9'd94 : command_entry = {14'd1488, 4'd1, 5'd10, 5'd4, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // V.3
      9'd95 : command_entry = {14'd1489, 4'd1, 5'd14, 5'd5, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // W.3
      9'd96 : command_entry = {14'd1490, 4'd4, 5'd11, 5'd10, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // D.3
      9'd97 : command_entry = {14'd1491, 4'd3, 5'd15, 5'd14, 5'd6, 5'd0, 5'd0, 10'd0, 4'd0};  // Z.3
      9'd98 : command_entry = {14'd1494, 4'd9, 5'd0, 5'd11, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // d.3
      9'd99 : command_entry = {14'd1495, 4'd3, 5'd7, 5'd11, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // G.3
      9'd100: command_entry = {14'd1496, 4'd6, 5'd8, 5'd2, 5'd0, 5'd11, 5'd0, 10'd0, 4'd0};  // K.3
      9'd101: command_entry = {14'd1498, 4'd6, 5'd9, 5'd7, 5'd8, 5'd5, 5'd0, 10'd0, 4'd0};  // g.3
      9'd102: command_entry = {14'd1557, 4'd9, 5'd0, 5'd9, 5'd0, 5'd5, 5'd0, 10'd0, 4'd8};  // g.3.fixed
      9'd103: command_entry = {14'd1638, 4'd0, 5'd5, 5'd0, 5'd0, 5'd0, 5'd2, 10'd1, 4'd0};  // R2.4
      9'd104: command_entry = {14'd1640, 4'd5, 5'd6, 5'd5, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // RR2.4
      9'd105: command_entry = {14'd1756, 4'd0, 5'd4, 5'd0, 5'd0, 5'd0, 5'd0, 10'd1, 4'd0};  // F.4
      9'd106: command_entry = {14'd1758, 4'd3, 5'd7, 5'd4, 5'd5, 5'd0, 5'd0, 10'd0, 4'd0};  // P.4
      9'd107: command_entry = {14'd1761, 4'd4, 5'd8, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // Q.4
      9'd108: command_entry = {14'd1765, 4'd3, 5'd9, 5'd7, 5'd8, 5'd0, 5'd0, 10'd0, 4'd0};  // q.4
      9'd109: command_entry = {14'd1768, 4'd1, 5'd10, 5'd4, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // V.4
      9'd110: command_entry = {14'd1769, 4'd1, 5'd14, 5'd5, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // W.4
      9'd111: command_entry = {14'd1770, 4'd4, 5'd11, 5'd10, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // D.4
      9'd112: command_entry = {14'd1771, 4'd3, 5'd15, 5'd14, 5'd6, 5'd0, 5'd0, 10'd0, 4'd0};  // Z.4
      9'd113: command_entry = {14'd1774, 4'd9, 5'd0, 5'd11, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // d.4
      9'd114: command_entry = {14'd1775, 4'd3, 5'd7, 5'd11, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // G.4
      9'd115: command_entry = {14'd1776, 4'd6, 5'd8, 5'd2, 5'd0, 5'd11, 5'd0, 10'd0, 4'd0};  // K.4
      9'd116: command_entry = {14'd1778, 4'd6, 5'd9, 5'd7, 5'd8, 5'd5, 5'd0, 10'd0, 4'd0};  // g.4
      9'd117: command_entry = {14'd1837, 4'd9, 5'd0, 5'd9, 5'd0, 5'd5, 5'd0, 10'd0, 4'd8};  // g.4.fixed
      9'd118: command_entry = {14'd1917, 4'd0, 5'd5, 5'd0, 5'd0, 5'd0, 5'd5, 10'd1, 4'd0};  // R2.5
      9'd119: command_entry = {14'd1919, 4'd5, 5'd6, 5'd5, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // RR2.5
      9'd120: command_entry = {14'd2033, 4'd0, 5'd4, 5'd0, 5'd0, 5'd0, 5'd3, 10'd1, 4'd0};  // F.5
      9'd121: command_entry = {14'd2035, 4'd3, 5'd7, 5'd4, 5'd5, 5'd0, 5'd0, 10'd0, 4'd0};  // P.5
      9'd122: command_entry = {14'd2038, 4'd4, 5'd8, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // Q.5
      9'd123: command_entry = {14'd2042, 4'd3, 5'd9, 5'd7, 5'd8, 5'd0, 5'd0, 10'd0, 4'd0};  // q.5
      9'd124: command_entry = {14'd2045, 4'd1, 5'd10, 5'd4, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // V.5
      9'd125: command_entry = {14'd2046, 4'd1, 5'd14, 5'd5, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // W.5
      9'd126: command_entry = {14'd2047, 4'd4, 5'd11, 5'd10, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // D.5
      9'd127: command_entry = {14'd2048, 4'd3, 5'd15, 5'd14, 5'd6, 5'd0, 5'd0, 10'd0, 4'd0};  // Z.5
      9'd128: command_entry = {14'd2051, 4'd9, 5'd0, 5'd11, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // d.5
      9'd129: command_entry = {14'd2052, 4'd3, 5'd7, 5'd11, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // G.5
      9'd130: command_entry = {14'd2053, 4'd6, 5'd8, 5'd2, 5'd0, 5'd11, 5'd0, 10'd0, 4'd0};  // K.5
      9'd131: command_entry = {14'd2055, 4'd6, 5'd9, 5'd7, 5'd8, 5'd5, 5'd0, 10'd0, 4'd0};  // g.5
      9'd132: command_entry = {14'd2114, 4'd9, 5'd0, 5'd9, 5'd0, 5'd5, 5'd0, 10'd0, 4'd8};  // g.5.fixed
      9'd133: command_entry = {14'd2193, 4'd0, 5'd5, 5'd0, 5'd0, 5'd0, 5'd8, 10'd1, 4'd0};  // R2.6
      9'd134: command_entry = {14'd2195, 4'd5, 5'd6, 5'd5, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // RR2.6
      9'd135: command_entry = {14'd2307, 4'd0, 5'd4, 5'd0, 5'd0, 5'd0, 5'd6, 10'd1, 4'd0};  // F.6
      9'd136: command_entry = {14'd2309, 4'd3, 5'd7, 5'd4, 5'd5, 5'd0, 5'd0, 10'd0, 4'd0};  // P.6
      9'd137: command_entry = {14'd2312, 4'd4, 5'd8, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // Q.6
      9'd138: command_entry = {14'd2316, 4'd3, 5'd9, 5'd7, 5'd8, 5'd0, 5'd0, 10'd0, 4'd0};  // q.6
      9'd139: command_entry = {14'd2319, 4'd1, 5'd10, 5'd4, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // V.6
      9'd140: command_entry = {14'd2320, 4'd1, 5'd14, 5'd5, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // W.6
      9'd141: command_entry = {14'd2321, 4'd4, 5'd11, 5'd10, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // D.6
      9'd142: command_entry = {14'd2322, 4'd3, 5'd15, 5'd14, 5'd6, 5'd0, 5'd0, 10'd0, 4'd0};  // Z.6
      9'd143: command_entry = {14'd2325, 4'd9, 5'd0, 5'd11, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // d.6
      9'd144: command_entry = {14'd2326, 4'd3, 5'd7, 5'd11, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // G.6
      9'd145: command_entry = {14'd2327, 4'd6, 5'd8, 5'd2, 5'd0, 5'd11, 5'd0, 10'd0, 4'd0};  // K.6
      9'd146: command_entry = {14'd2329, 4'd6, 5'd9, 5'd7, 5'd8, 5'd5, 5'd0, 10'd0, 4'd0};  // g.6
      9'd147: command_entry = {14'd2388, 4'd9, 5'd0, 5'd9, 5'd0, 5'd5, 5'd0, 10'd0, 4'd8};  // g.6.fixed
      9'd148: command_entry = {14'd2466, 4'd0, 5'd5, 5'd0, 5'd0, 5'd0, 5'd11, 10'd1, 4'd0};  // R2.7
      9'd149: command_entry = {14'd2468, 4'd5, 5'd6, 5'd5, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // RR2.7
      9'd150: command_entry = {14'd2578, 4'd0, 5'd4, 5'd0, 5'd0, 5'd0, 5'd9, 10'd1, 4'd0};  // F.7
      9'd151: command_entry = {14'd2580, 4'd3, 5'd7, 5'd4, 5'd5, 5'd0, 5'd0, 10'd0, 4'd0};  // P.7
      9'd152: command_entry = {14'd2583, 4'd4, 5'd8, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // Q.7
      9'd153: command_entry = {14'd2587, 4'd3, 5'd9, 5'd7, 5'd8, 5'd0, 5'd0, 10'd0, 4'd0};  // q.7
      9'd154: command_entry = {14'd2590, 4'd1, 5'd10, 5'd4, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // V.7
      9'd155: command_entry = {14'd2591, 4'd1, 5'd14, 5'd5, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // W.7
      9'd156: command_entry = {14'd2592, 4'd4, 5'd11, 5'd10, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // D.7
      9'd157: command_entry = {14'd2593, 4'd3, 5'd15, 5'd14, 5'd6, 5'd0, 5'd0, 10'd0, 4'd0};  // Z.7
      9'd158: command_entry = {14'd2596, 4'd9, 5'd0, 5'd11, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // d.7
      9'd159: command_entry = {14'd2597, 4'd3, 5'd7, 5'd11, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // G.7
      9'd160: command_entry = {14'd2598, 4'd6, 5'd8, 5'd2, 5'd0, 5'd11, 5'd0, 10'd0, 4'd0};  // K.7
      9'd161: command_entry = {14'd2600, 4'd6, 5'd9, 5'd7, 5'd8, 5'd5, 5'd0, 10'd0, 4'd0};  // g.7
      9'd162: command_entry = {14'd2659, 4'd9, 5'd0, 5'd9, 5'd0, 5'd5, 5'd0, 10'd0, 4'd8};  // g.7.fixed
      9'd163: command_entry = {14'd2660, 4'd9, 5'd0, 5'd0, 5'd2, 5'd0, 5'd0, 10'd0, 4'd4};  // sC.fixed
      9'd164: command_entry = {14'd4776, 4'd0, 5'd8, 5'd0, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // G.x0
      9'd165: command_entry = {14'd4778, 4'd0, 5'd9, 5'd0, 5'd0, 5'd0, 5'd3, 10'd0, 4'd0};  // G.x1
      9'd166: command_entry = {14'd4780, 4'd8, 5'd6, 5'd8, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // G.m1
      9'd167: command_entry = {14'd4781, 4'd0, 5'd10, 5'd0, 5'd0, 5'd0, 5'd6, 10'd0, 4'd0};  // G.x2
      9'd168: command_entry = {14'd4783, 4'd8, 5'd6, 5'd6, 5'd10, 5'd0, 5'd0, 10'd0, 4'd0};  // G.m2
      9'd169: command_entry = {14'd4784, 4'd0, 5'd11, 5'd0, 5'd0, 5'd0, 5'd9, 10'd0, 4'd0};  // G.x3
      9'd170: command_entry = {14'd4786, 4'd8, 5'd6, 5'd6, 5'd11, 5'd0, 5'd0, 10'd0, 4'd0};  // G.m3
      9'd171: command_entry = {14'd4787, 4'd0, 5'd12, 5'd0, 5'd0, 5'd0, 5'd1, 10'd0, 4'd0};  // G.x4
      9'd172: command_entry = {14'd4789, 4'd8, 5'd6, 5'd6, 5'd12, 5'd0, 5'd0, 10'd0, 4'd0};  // G.m4
      9'd173: command_entry = {14'd4790, 4'd0, 5'd13, 5'd0, 5'd0, 5'd0, 5'd4, 10'd0, 4'd0};  // G.x5
      9'd174: command_entry = {14'd4792, 4'd8, 5'd6, 5'd6, 5'd13, 5'd0, 5'd0, 10'd0, 4'd0};  // G.m5
      9'd175: command_entry = {14'd4793, 4'd0, 5'd14, 5'd0, 5'd0, 5'd0, 5'd7, 10'd0, 4'd0};  // G.x6
      9'd176: command_entry = {14'd4795, 4'd8, 5'd6, 5'd6, 5'd14, 5'd0, 5'd0, 10'd0, 4'd0};  // G.m6
      9'd177: command_entry = {14'd4796, 4'd0, 5'd15, 5'd0, 5'd0, 5'd0, 5'd10, 10'd0, 4'd0};  // G.x7
      9'd178: command_entry = {14'd4798, 4'd8, 5'd6, 5'd6, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // G.m7
      9'd179: command_entry = {14'd4799, 4'd11, 5'd7, 5'd0, 5'd2, 5'd0, 5'd0, 10'd0, 4'd4};  // G.m2sC
      9'd180: command_entry = {14'd4800, 4'd7, 5'd4, 5'd3, 5'd7, 5'd0, 5'd0, 10'd0, 4'd0};  // G.lambda_s
      9'd181: command_entry = {14'd4801, 4'd1, 5'd5, 5'd6, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // G.total
      9'd182: command_entry = {14'd4803, 4'd10, 5'd7, 5'd5, 5'd0, 5'd0, 5'd0, 10'd898, 4'd2};  // G.E
      9'd183: command_entry = {14'd4804, 4'd11, 5'd7, 5'd7, 5'd0, 5'd0, 5'd0, 10'd1010, 4'd0};  // G.E14
      9'd184: command_entry = {14'd4805, 4'd12, 5'd7, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // G.g
      9'd185: command_entry = {14'd4806, 4'd11, 5'd3, 5'd0, 5'd7, 5'd0, 5'd0, 10'd0, 4'd1};  // G.neg
      9'd186: command_entry = {14'd4807, 4'd7, 5'd4, 5'd4, 5'd3, 5'd0, 5'd0, 10'd0, 4'd0};  // G.lambda_g
      9'd187: command_entry = {14'd4808, 4'd9, 5'd0, 5'd0, 5'd3, 5'd0, 5'd0, 10'd0, 4'd4};  // g.fixed
      9'd188: command_entry = {14'd4809, 4'd7, 5'd8, 5'd8, 5'd3, 5'd0, 5'd0, 10'd1016, 4'd0};  // G.floor.0
      9'd189: command_entry = {14'd4810, 4'd7, 5'd9, 5'd9, 5'd3, 5'd0, 5'd0, 10'd1016, 4'd0};  // G.floor.1
      9'd190: command_entry = {14'd4811, 4'd7, 5'd10, 5'd10, 5'd3, 5'd0, 5'd0, 10'd1016, 4'd0};  // G.floor.2
      9'd191: command_entry = {14'd4812, 4'd7, 5'd11, 5'd11, 5'd3, 5'd0, 5'd0, 10'd1016, 4'd0};  // G.floor.3
      9'd192: command_entry = {14'd4813, 4'd7, 5'd12, 5'd12, 5'd3, 5'd0, 5'd0, 10'd1016, 4'd0};  // G.floor.4
      9'd193: command_entry = {14'd4814, 4'd7, 5'd13, 5'd13, 5'd3, 5'd0, 5'd0, 10'd1016, 4'd0};  // G.floor.5
      9'd194: command_entry = {14'd4815, 4'd7, 5'd14, 5'd14, 5'd3, 5'd0, 5'd0, 10'd1016, 4'd0};  // G.floor.6
      9'd195: command_entry = {14'd4816, 4'd7, 5'd15, 5'd15, 5'd3, 5'd0, 5'd0, 10'd1016, 4'd0};  // G.floor.7
      9'd196: command_entry = {14'd4817, 4'd8, 5'd16, 5'd8, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // G.fmax.1
      9'd197: command_entry = {14'd4818, 4'd8, 5'd16, 5'd16, 5'd10, 5'd0, 5'd0, 10'd0, 4'd0};  // G.fmax.2
      9'd198: command_entry = {14'd4819, 4'd8, 5'd16, 5'd16, 5'd11, 5'd0, 5'd0, 10'd0, 4'd0};  // G.fmax.3
      9'd199: command_entry = {14'd4820, 4'd8, 5'd16, 5'd16, 5'd12, 5'd0, 5'd0, 10'd0, 4'd0};  // G.fmax.4
      9'd200: command_entry = {14'd4821, 4'd8, 5'd16, 5'd16, 5'd13, 5'd0, 5'd0, 10'd0, 4'd0};  // G.fmax.5
      9'd201: command_entry = {14'd4822, 4'd8, 5'd16, 5'd16, 5'd14, 5'd0, 5'd0, 10'd0, 4'd0};  // G.fmax.6
      9'd202: command_entry = {14'd4823, 4'd8, 5'd16, 5'd16, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // G.fmax.7
      9'd203: command_entry = {14'd4824, 4'd7, 5'd16, 5'd16, 5'd0, 5'd0, 5'd0, 10'd3, 4'd0};  // G.cap.m
      9'd204: command_entry = {14'd4825, 4'd7, 5'd7, 5'd4, 5'd0, 5'd0, 5'd0, 10'd1019, 4'd0};  // G.cap.l
      9'd205: command_entry = {14'd4826, 4'd2, 5'd7, 5'd4, 5'd7, 5'd0, 5'd0, 10'd0, 4'd0};  // G.cap.s
      9'd206: command_entry = {14'd4827, 4'd0, 5'd17, 5'd0, 5'd0, 5'd0, 5'd12, 10'd1008, 4'd0};  // S.0.p
      9'd207: command_entry = {14'd4828, 4'd8, 5'd18, 5'd1, 5'd8, 5'd0, 5'd0, 10'd0, 4'd0};  // S.0.b
      9'd208: command_entry = {14'd4829, 4'd2, 5'd16, 5'd16, 5'd7, 5'd0, 5'd0, 10'd0, 4'd0};  // G.cap
      9'd209: command_entry = {14'd4830, 4'd2, 5'd18, 5'd17, 5'd18, 5'd0, 5'd0, 10'd0, 4'd0};  // S.0.m
      9'd210: command_entry = {14'd4832, 4'd2, 5'd19, 5'd17, 5'd16, 5'd0, 5'd0, 10'd0, 4'd0};  // S.0.c
      9'd211: command_entry = {14'd4835, 4'd6, 5'd19, 5'd19, 5'd8, 5'd16, 5'd0, 10'd0, 4'd0};  // S.0.z
      9'd212: command_entry = {14'd4836, 4'd6, 5'd19, 5'd19, 5'd18, 5'd19, 5'd0, 10'd0, 4'd0};  // S.0.k
      9'd213: command_entry = {14'd4837, 4'd7, 5'd8, 5'd8, 5'd0, 5'd0, 5'd0, 10'd9, 4'd0};  // S.0.d
      9'd214: command_entry = {14'd4838, 4'd6, 5'd8, 5'd0, 5'd8, 5'd19, 5'd0, 10'd0, 4'd0};  // S.0.t
      9'd215: command_entry = {14'd4839, 4'd4, 5'd17, 5'd17, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // S.0.r
      9'd216: command_entry = {14'd4843, 4'd9, 5'd1, 5'd17, 5'd0, 5'd18, 5'd0, 10'd0, 4'd2};  // S.0.fixed
      9'd217: command_entry = {14'd4949, 4'd0, 5'd17, 5'd0, 5'd0, 5'd0, 5'd12, 10'd1008, 4'd0};  // S.1.p
      9'd218: command_entry = {14'd4951, 4'd2, 5'd19, 5'd17, 5'd16, 5'd0, 5'd0, 10'd0, 4'd0};  // S.1.c
      9'd219: command_entry = {14'd4954, 4'd6, 5'd19, 5'd19, 5'd9, 5'd16, 5'd0, 10'd0, 4'd0};  // S.1.z
      9'd220: command_entry = {14'd5056, 4'd0, 5'd18, 5'd0, 5'd0, 5'd0, 5'd13, 10'd1009, 4'd0};  // S.1.q
      9'd221: command_entry = {14'd5058, 4'd1, 5'd18, 5'd18, 5'd1, 5'd0, 5'd0, 10'd0, 4'd0};  // S.1.a
      9'd222: command_entry = {14'd5060, 4'd8, 5'd18, 5'd18, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // S.1.b
      9'd223: command_entry = {14'd5061, 4'd2, 5'd18, 5'd17, 5'd18, 5'd0, 5'd0, 10'd0, 4'd0};  // S.1.m
      9'd224: command_entry = {14'd5062, 4'd7, 5'd9, 5'd9, 5'd0, 5'd0, 5'd0, 10'd9, 4'd0};  // S.1.d
      9'd225: command_entry = {14'd5064, 4'd6, 5'd19, 5'd19, 5'd18, 5'd19, 5'd0, 10'd0, 4'd0};  // S.1.k
      9'd226: command_entry = {14'd5065, 4'd6, 5'd9, 5'd0, 5'd9, 5'd19, 5'd0, 10'd0, 4'd0};  // S.1.t
      9'd227: command_entry = {14'd5066, 4'd4, 5'd17, 5'd17, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // S.1.r
      9'd228: command_entry = {14'd5070, 4'd9, 5'd1, 5'd17, 5'd0, 5'd18, 5'd0, 10'd0, 4'd2};  // S.1.fixed
      9'd229: command_entry = {14'd5082, 4'd0, 5'd17, 5'd0, 5'd0, 5'd0, 5'd12, 10'd1008, 4'd0};  // S.2.p
      9'd230: command_entry = {14'd5084, 4'd2, 5'd19, 5'd17, 5'd16, 5'd0, 5'd0, 10'd0, 4'd0};  // S.2.c
      9'd231: command_entry = {14'd5087, 4'd6, 5'd19, 5'd19, 5'd10, 5'd16, 5'd0, 10'd0, 4'd0};  // S.2.z
      9'd232: command_entry = {14'd5174, 4'd0, 5'd18, 5'd0, 5'd0, 5'd0, 5'd13, 10'd1009, 4'd0};  // S.2.q
      9'd233: command_entry = {14'd5176, 4'd1, 5'd18, 5'd18, 5'd1, 5'd0, 5'd0, 10'd0, 4'd0};  // S.2.a
      9'd234: command_entry = {14'd5178, 4'd8, 5'd18, 5'd18, 5'd10, 5'd0, 5'd0, 10'd0, 4'd0};  // S.2.b
      9'd235: command_entry = {14'd5179, 4'd2, 5'd18, 5'd17, 5'd18, 5'd0, 5'd0, 10'd0, 4'd0};  // S.2.m
      9'd236: command_entry = {14'd5180, 4'd7, 5'd10, 5'd10, 5'd0, 5'd0, 5'd0, 10'd9, 4'd0};  // S.2.d
      9'd237: command_entry = {14'd5182, 4'd6, 5'd19, 5'd19, 5'd18, 5'd19, 5'd0, 10'd0, 4'd0};  // S.2.k
      9'd238: command_entry = {14'd5183, 4'd6, 5'd10, 5'd0, 5'd10, 5'd19, 5'd0, 10'd0, 4'd0};  // S.2.t
      9'd239: command_entry = {14'd5184, 4'd4, 5'd17, 5'd17, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // S.2.r
      9'd240: command_entry = {14'd5188, 4'd9, 5'd1, 5'd17, 5'd0, 5'd18, 5'd0, 10'd0, 4'd2};  // S.2.fixed
      9'd241: command_entry = {14'd5201, 4'd0, 5'd17, 5'd0, 5'd0, 5'd0, 5'd12, 10'd1008, 4'd0};  // S.3.p
      9'd242: command_entry = {14'd5203, 4'd2, 5'd19, 5'd17, 5'd16, 5'd0, 5'd0, 10'd0, 4'd0};  // S.3.c
      9'd243: command_entry = {14'd5206, 4'd6, 5'd19, 5'd19, 5'd11, 5'd16, 5'd0, 10'd0, 4'd0};  // S.3.z
      9'd244: command_entry = {14'd5235, 4'd0, 5'd18, 5'd0, 5'd0, 5'd0, 5'd13, 10'd1009, 4'd0};  // S.3.q
      9'd245: command_entry = {14'd5237, 4'd1, 5'd18, 5'd18, 5'd1, 5'd0, 5'd0, 10'd0, 4'd0};  // S.3.a
      9'd246: command_entry = {14'd5239, 4'd8, 5'd18, 5'd18, 5'd11, 5'd0, 5'd0, 10'd0, 4'd0};  // S.3.b
      9'd247: command_entry = {14'd5240, 4'd2, 5'd18, 5'd17, 5'd18, 5'd0, 5'd0, 10'd0, 4'd0};  // S.3.m
      9'd248: command_entry = {14'd5241, 4'd7, 5'd11, 5'd11, 5'd0, 5'd0, 5'd0, 10'd9, 4'd0};  // S.3.d
      9'd249: command_entry = {14'd5243, 4'd6, 5'd19, 5'd19, 5'd18, 5'd19, 5'd0, 10'd0, 4'd0};  // S.3.k
      9'd250: command_entry = {14'd5244, 4'd6, 5'd11, 5'd0, 5'd11, 5'd19, 5'd0, 10'd0, 4'd0};  // S.3.t
      9'd251: command_entry = {14'd5245, 4'd4, 5'd17, 5'd17, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // S.3.r
      9'd252: command_entry = {14'd5249, 4'd9, 5'd1, 5'd17, 5'd0, 5'd18, 5'd0, 10'd0, 4'd2};  // S.3.fixed
      9'd253: command_entry = {14'd5263, 4'd0, 5'd17, 5'd0, 5'd0, 5'd0, 5'd12, 10'd1008, 4'd0};  // S.4.p
      9'd254: command_entry = {14'd5265, 4'd2, 5'd19, 5'd17, 5'd16, 5'd0, 5'd0, 10'd0, 4'd0};  // S.4.c
      9'd255: command_entry = {14'd5268, 4'd6, 5'd19, 5'd19, 5'd12, 5'd16, 5'd0, 10'd0, 4'd0};  // S.4.z
      9'd256: command_entry = {14'd5295, 4'd0, 5'd18, 5'd0, 5'd0, 5'd0, 5'd13, 10'd1009, 4'd0};  // S.4.q
      9'd257: command_entry = {14'd5297, 4'd1, 5'd18, 5'd18, 5'd1, 5'd0, 5'd0, 10'd0, 4'd0};  // S.4.a
      9'd258: command_entry = {14'd5299, 4'd8, 5'd18, 5'd18, 5'd12, 5'd0, 5'd0, 10'd0, 4'd0};  // S.4.b
      9'd259: command_entry = {14'd5300, 4'd2, 5'd18, 5'd17, 5'd18, 5'd0, 5'd0, 10'd0, 4'd0};  // S.4.m
      9'd260: command_entry = {14'd5301, 4'd7, 5'd12, 5'd12, 5'd0, 5'd0, 5'd0, 10'd9, 4'd0};  // S.4.d
      9'd261: command_entry = {14'd5303, 4'd6, 5'd19, 5'd19, 5'd18, 5'd19, 5'd0, 10'd0, 4'd0};  // S.4.k
      9'd262: command_entry = {14'd5304, 4'd6, 5'd12, 5'd0, 5'd12, 5'd19, 5'd0, 10'd0, 4'd0};  // S.4.t
      9'd263: command_entry = {14'd5305, 4'd4, 5'd17, 5'd17, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // S.4.r
      9'd264: command_entry = {14'd5309, 4'd9, 5'd1, 5'd17, 5'd0, 5'd18, 5'd0, 10'd0, 4'd2};  // S.4.fixed
      9'd265: command_entry = {14'd5324, 4'd0, 5'd17, 5'd0, 5'd0, 5'd0, 5'd12, 10'd1008, 4'd0};  // S.5.p
      9'd266: command_entry = {14'd5326, 4'd2, 5'd19, 5'd17, 5'd16, 5'd0, 5'd0, 10'd0, 4'd0};  // S.5.c
      9'd267: command_entry = {14'd5329, 4'd6, 5'd19, 5'd19, 5'd13, 5'd16, 5'd0, 10'd0, 4'd0};  // S.5.z
      9'd268: command_entry = {14'd5355, 4'd0, 5'd18, 5'd0, 5'd0, 5'd0, 5'd13, 10'd1009, 4'd0};  // S.5.q
      9'd269: command_entry = {14'd5357, 4'd1, 5'd18, 5'd18, 5'd1, 5'd0, 5'd0, 10'd0, 4'd0};  // S.5.a
      9'd270: command_entry = {14'd5359, 4'd8, 5'd18, 5'd18, 5'd13, 5'd0, 5'd0, 10'd0, 4'd0};  // S.5.b
      9'd271: command_entry = {14'd5360, 4'd2, 5'd18, 5'd17, 5'd18, 5'd0, 5'd0, 10'd0, 4'd0};  // S.5.m
      9'd272: command_entry = {14'd5361, 4'd7, 5'd13, 5'd13, 5'd0, 5'd0, 5'd0, 10'd9, 4'd0};  // S.5.d
      9'd273: command_entry = {14'd5363, 4'd6, 5'd19, 5'd19, 5'd18, 5'd19, 5'd0, 10'd0, 4'd0};  // S.5.k
      9'd274: command_entry = {14'd5364, 4'd6, 5'd13, 5'd0, 5'd13, 5'd19, 5'd0, 10'd0, 4'd0};  // S.5.t
      9'd275: command_entry = {14'd5365, 4'd4, 5'd17, 5'd17, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // S.5.r
      9'd276: command_entry = {14'd5369, 4'd9, 5'd1, 5'd17, 5'd0, 5'd18, 5'd0, 10'd0, 4'd2};  // S.5.fixed
      9'd277: command_entry = {14'd5380, 4'd0, 5'd5, 5'd0, 5'd0, 5'd0, 5'd0, 10'd1008, 4'd0};  // p.0
      9'd278: command_entry = {14'd5382, 4'd1, 5'd5, 5'd5, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // pl.0
      9'd279: command_entry = {14'd5383, 4'd2, 5'd7, 5'd5, 5'd8, 5'd0, 5'd0, 10'd0, 4'd0};  // pm.0
      9'd280: command_entry = {14'd5384, 4'd4, 5'd5, 5'd5, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // rs.0
      9'd281: command_entry = {14'd5385, 4'd0, 5'd17, 5'd0, 5'd0, 5'd0, 5'd12, 10'd1008, 4'd0};  // S.6.p
      9'd282: command_entry = {14'd5387, 4'd2, 5'd19, 5'd17, 5'd16, 5'd0, 5'd0, 10'd0, 4'd0};  // S.6.c
      9'd283: command_entry = {14'd5388, 4'd9, 5'd0, 5'd5, 5'd0, 5'd7, 5'd0, 10'd0, 4'd2};  // r.0.fixed
      9'd284: command_entry = {14'd5389, 4'd6, 5'd8, 5'd5, 5'd0, 5'd7, 5'd0, 10'd0, 4'd0};  // r.0
      9'd285: command_entry = {14'd5390, 4'd6, 5'd19, 5'd19, 5'd14, 5'd16, 5'd0, 10'd0, 4'd0};  // S.6.z
      9'd286: command_entry = {14'd5397, 4'd0, 5'd5, 5'd0, 5'd0, 5'd0, 5'd3, 10'd1008, 4'd0};  // p.1
      9'd287: command_entry = {14'd5399, 4'd1, 5'd5, 5'd5, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // pl.1
      9'd288: command_entry = {14'd5400, 4'd2, 5'd7, 5'd5, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // pm.1
      9'd289: command_entry = {14'd5401, 4'd4, 5'd5, 5'd5, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // rs.1
      9'd290: command_entry = {14'd5405, 4'd9, 5'd0, 5'd5, 5'd0, 5'd7, 5'd0, 10'd0, 4'd2};  // r.1.fixed
      9'd291: command_entry = {14'd5406, 4'd6, 5'd9, 5'd5, 5'd0, 5'd7, 5'd0, 10'd0, 4'd0};  // r.1
      9'd292: command_entry = {14'd5407, 4'd8, 5'd6, 5'd8, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // rmax.m1
      9'd293: command_entry = {14'd5415, 4'd0, 5'd5, 5'd0, 5'd0, 5'd0, 5'd6, 10'd1008, 4'd0};  // p.2
      9'd294: command_entry = {14'd5417, 4'd1, 5'd5, 5'd5, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // pl.2
      9'd295: command_entry = {14'd5418, 4'd2, 5'd7, 5'd5, 5'd10, 5'd0, 5'd0, 10'd0, 4'd0};  // pm.2
      9'd296: command_entry = {14'd5419, 4'd4, 5'd5, 5'd5, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // rs.2
      9'd297: command_entry = {14'd5420, 4'd0, 5'd18, 5'd0, 5'd0, 5'd0, 5'd13, 10'd1009, 4'd0};  // S.6.q
      9'd298: command_entry = {14'd5422, 4'd1, 5'd18, 5'd18, 5'd1, 5'd0, 5'd0, 10'd0, 4'd0};  // S.6.a
      9'd299: command_entry = {14'd5423, 4'd9, 5'd0, 5'd5, 5'd0, 5'd7, 5'd0, 10'd0, 4'd2};  // r.2.fixed
      9'd300: command_entry = {14'd5424, 4'd6, 5'd10, 5'd5, 5'd0, 5'd7, 5'd0, 10'd0, 4'd0};  // r.2
      9'd301: command_entry = {14'd5425, 4'd8, 5'd6, 5'd6, 5'd10, 5'd0, 5'd0, 10'd0, 4'd0};  // rmax.m2
      9'd302: command_entry = {14'd5426, 4'd8, 5'd18, 5'd18, 5'd14, 5'd0, 5'd0, 10'd0, 4'd0};  // S.6.b
      9'd303: command_entry = {14'd5427, 4'd2, 5'd18, 5'd17, 5'd18, 5'd0, 5'd0, 10'd0, 4'd0};  // S.6.m
      9'd304: command_entry = {14'd5428, 4'd7, 5'd14, 5'd14, 5'd0, 5'd0, 5'd0, 10'd9, 4'd0};  // S.6.d
      9'd305: command_entry = {14'd5430, 4'd6, 5'd19, 5'd19, 5'd18, 5'd19, 5'd0, 10'd0, 4'd0};  // S.6.k
      9'd306: command_entry = {14'd5431, 4'd6, 5'd14, 5'd0, 5'd14, 5'd19, 5'd0, 10'd0, 4'd0};  // S.6.t
      9'd307: command_entry = {14'd5432, 4'd4, 5'd17, 5'd17, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // S.6.r
      9'd308: command_entry = {14'd5435, 4'd0, 5'd5, 5'd0, 5'd0, 5'd0, 5'd9, 10'd1008, 4'd0};  // p.3
      9'd309: command_entry = {14'd5436, 4'd9, 5'd1, 5'd17, 5'd0, 5'd18, 5'd0, 10'd0, 4'd2};  // S.6.fixed
      9'd310: command_entry = {14'd5437, 4'd1, 5'd5, 5'd5, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // pl.3
      9'd311: command_entry = {14'd5438, 4'd2, 5'd7, 5'd5, 5'd11, 5'd0, 5'd0, 10'd0, 4'd0};  // pm.3
      9'd312: command_entry = {14'd5439, 4'd4, 5'd5, 5'd5, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // rs.3
      9'd313: command_entry = {14'd5443, 4'd9, 5'd0, 5'd5, 5'd0, 5'd7, 5'd0, 10'd0, 4'd2};  // r.3.fixed
      9'd314: command_entry = {14'd5444, 4'd6, 5'd11, 5'd5, 5'd0, 5'd7, 5'd0, 10'd0, 4'd0};  // r.3
      9'd315: command_entry = {14'd5445, 4'd8, 5'd6, 5'd6, 5'd11, 5'd0, 5'd0, 10'd0, 4'd0};  // rmax.m3
      9'd316: command_entry = {14'd5451, 4'd0, 5'd5, 5'd0, 5'd0, 5'd0, 5'd1, 10'd1008, 4'd0};  // p.4
      9'd317: command_entry = {14'd5453, 4'd1, 5'd5, 5'd5, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // pl.4
      9'd318: command_entry = {14'd5454, 4'd2, 5'd7, 5'd5, 5'd12, 5'd0, 5'd0, 10'd0, 4'd0};  // pm.4
      9'd319: command_entry = {14'd5455, 4'd4, 5'd5, 5'd5, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // rs.4
      9'd320: command_entry = {14'd5456, 4'd0, 5'd17, 5'd0, 5'd0, 5'd0, 5'd12, 10'd1008, 4'd0};  // S.7.p
      9'd321: command_entry = {14'd5458, 4'd2, 5'd19, 5'd17, 5'd16, 5'd0, 5'd0, 10'd0, 4'd0};  // S.7.c
      9'd322: command_entry = {14'd5459, 4'd9, 5'd0, 5'd5, 5'd0, 5'd7, 5'd0, 10'd0, 4'd2};  // r.4.fixed
      9'd323: command_entry = {14'd5460, 4'd6, 5'd12, 5'd5, 5'd0, 5'd7, 5'd0, 10'd0, 4'd0};  // r.4
      9'd324: command_entry = {14'd5461, 4'd8, 5'd6, 5'd6, 5'd12, 5'd0, 5'd0, 10'd0, 4'd0};  // rmax.m4
      9'd325: command_entry = {14'd5462, 4'd6, 5'd19, 5'd19, 5'd15, 5'd16, 5'd0, 10'd0, 4'd0};  // S.7.z
      9'd326: command_entry = {14'd5468, 4'd0, 5'd5, 5'd0, 5'd0, 5'd0, 5'd4, 10'd1008, 4'd0};  // p.5
      9'd327: command_entry = {14'd5470, 4'd1, 5'd5, 5'd5, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // pl.5
      9'd328: command_entry = {14'd5471, 4'd2, 5'd7, 5'd5, 5'd13, 5'd0, 5'd0, 10'd0, 4'd0};  // pm.5
      9'd329: command_entry = {14'd5472, 4'd4, 5'd5, 5'd5, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // rs.5
      9'd330: command_entry = {14'd5476, 4'd9, 5'd0, 5'd5, 5'd0, 5'd7, 5'd0, 10'd0, 4'd2};  // r.5.fixed
      9'd331: command_entry = {14'd5477, 4'd6, 5'd13, 5'd5, 5'd0, 5'd7, 5'd0, 10'd0, 4'd0};  // r.5
      9'd332: command_entry = {14'd5478, 4'd8, 5'd6, 5'd6, 5'd13, 5'd0, 5'd0, 10'd0, 4'd0};  // rmax.m5
      9'd333: command_entry = {14'd5486, 4'd0, 5'd5, 5'd0, 5'd0, 5'd0, 5'd7, 10'd1008, 4'd0};  // p.6
      9'd334: command_entry = {14'd5488, 4'd1, 5'd5, 5'd5, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // pl.6
      9'd335: command_entry = {14'd5489, 4'd2, 5'd7, 5'd5, 5'd14, 5'd0, 5'd0, 10'd0, 4'd0};  // pm.6
      9'd336: command_entry = {14'd5490, 4'd4, 5'd5, 5'd5, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // rs.6
      9'd337: command_entry = {14'd5491, 4'd0, 5'd18, 5'd0, 5'd0, 5'd0, 5'd13, 10'd1009, 4'd0};  // S.7.q
      9'd338: command_entry = {14'd5493, 4'd1, 5'd18, 5'd18, 5'd1, 5'd0, 5'd0, 10'd0, 4'd0};  // S.7.a
      9'd339: command_entry = {14'd5494, 4'd9, 5'd0, 5'd5, 5'd0, 5'd7, 5'd0, 10'd0, 4'd2};  // r.6.fixed
      9'd340: command_entry = {14'd5495, 4'd6, 5'd14, 5'd5, 5'd0, 5'd7, 5'd0, 10'd0, 4'd0};  // r.6
      9'd341: command_entry = {14'd5496, 4'd8, 5'd6, 5'd6, 5'd14, 5'd0, 5'd0, 10'd0, 4'd0};  // rmax.m6
      9'd342: command_entry = {14'd5497, 4'd8, 5'd18, 5'd18, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // S.7.b
      9'd343: command_entry = {14'd5498, 4'd2, 5'd18, 5'd17, 5'd18, 5'd0, 5'd0, 10'd0, 4'd0};  // S.7.m
      9'd344: command_entry = {14'd5499, 4'd7, 5'd15, 5'd15, 5'd0, 5'd0, 5'd0, 10'd9, 4'd0};  // S.7.d
      9'd345: command_entry = {14'd5501, 4'd6, 5'd19, 5'd19, 5'd18, 5'd19, 5'd0, 10'd0, 4'd0};  // S.7.k
      9'd346: command_entry = {14'd5502, 4'd6, 5'd15, 5'd0, 5'd15, 5'd19, 5'd0, 10'd0, 4'd0};  // S.7.t
      9'd347: command_entry = {14'd5505, 4'd0, 5'd5, 5'd0, 5'd0, 5'd0, 5'd10, 10'd1008, 4'd0};  // p.7
      9'd348: command_entry = {14'd5507, 4'd1, 5'd5, 5'd5, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // pl.7
      9'd349: command_entry = {14'd5508, 4'd2, 5'd7, 5'd5, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // pm.7
      9'd350: command_entry = {14'd5509, 4'd4, 5'd5, 5'd5, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // rs.7
      9'd351: command_entry = {14'd5513, 4'd6, 5'd15, 5'd5, 5'd0, 5'd7, 5'd0, 10'd0, 4'd0};  // r.7
      9'd352: command_entry = {14'd5514, 4'd8, 5'd6, 5'd6, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // rmax.m7
      9'd353: command_entry = {14'd5515, 4'd10, 5'd4, 5'd6, 5'd0, 5'd0, 5'd0, 10'd139, 4'd3};  // eT
      9'd354: command_entry = {14'd5516, 4'd7, 5'd7, 5'd8, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // t.0
      9'd355: command_entry = {14'd5517, 4'd9, 5'd0, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // t.0.fixed
      9'd356: command_entry = {14'd5518, 4'd7, 5'd7, 5'd9, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // t.1
      9'd357: command_entry = {14'd5519, 4'd9, 5'd0, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // t.1.fixed
      9'd358: command_entry = {14'd5520, 4'd7, 5'd7, 5'd10, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // t.2
      9'd359: command_entry = {14'd5521, 4'd9, 5'd0, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // t.2.fixed
      9'd360: command_entry = {14'd5522, 4'd7, 5'd7, 5'd11, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // t.3
      9'd361: command_entry = {14'd5523, 4'd9, 5'd0, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // t.3.fixed
      9'd362: command_entry = {14'd5524, 4'd7, 5'd7, 5'd12, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // t.4
      9'd363: command_entry = {14'd5525, 4'd9, 5'd0, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // t.4.fixed
      9'd364: command_entry = {14'd5526, 4'd7, 5'd7, 5'd13, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // t.5
      9'd365: command_entry = {14'd5527, 4'd9, 5'd0, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // t.5.fixed
      9'd366: command_entry = {14'd5528, 4'd7, 5'd7, 5'd14, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // t.6
      9'd367: command_entry = {14'd5529, 4'd9, 5'd0, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // t.6.fixed
      9'd368: command_entry = {14'd5530, 4'd7, 5'd7, 5'd15, 5'd4, 5'd0, 5'd0, 10'd0, 4'd0};  // t.7
      9'd369: command_entry = {14'd5531, 4'd9, 5'd0, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // t.7.fixed
      9'd370: command_entry = {14'd5532, 4'd9, 5'd0, 5'd9, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // ri.1.fixed
      9'd371: command_entry = {14'd5537, 4'd9, 5'd0, 5'd10, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // ri.2.fixed
      9'd372: command_entry = {14'd5545, 4'd9, 5'd0, 5'd11, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // ri.3.fixed
      9'd373: command_entry = {14'd5553, 4'd9, 5'd0, 5'd12, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // ri.4.fixed
      9'd374: command_entry = {14'd5561, 4'd9, 5'd0, 5'd13, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // ri.5.fixed
      9'd375: command_entry = {14'd5576, 4'd9, 5'd0, 5'd14, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // ri.6.fixed
      9'd376: command_entry = {14'd5593, 4'd9, 5'd0, 5'd15, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // ri.7.fixed
      9'd377: command_entry = {14'd5630, 4'd0, 5'd8, 5'd0, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // BD.x0
      9'd378: command_entry = {14'd5632, 4'd0, 5'd9, 5'd0, 5'd0, 5'd0, 5'd3, 10'd0, 4'd0};  // BD.x1
      9'd379: command_entry = {14'd5634, 4'd0, 5'd10, 5'd0, 5'd0, 5'd0, 5'd6, 10'd0, 4'd0};  // BD.x2
      9'd380: command_entry = {14'd5635, 4'd8, 5'd5, 5'd8, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // BD.max.m1
      9'd381: command_entry = {14'd5636, 4'd0, 5'd11, 5'd0, 5'd0, 5'd0, 5'd9, 10'd0, 4'd0};  // BD.x3
      9'd382: command_entry = {14'd5637, 4'd8, 5'd5, 5'd5, 5'd10, 5'd0, 5'd0, 10'd0, 4'd0};  // BD.max.m2
      9'd383: command_entry = {14'd5638, 4'd0, 5'd12, 5'd0, 5'd0, 5'd0, 5'd1, 10'd0, 4'd0};  // BD.x4
      9'd384: command_entry = {14'd5639, 4'd8, 5'd5, 5'd5, 5'd11, 5'd0, 5'd0, 10'd0, 4'd0};  // BD.max.m3
      9'd385: command_entry = {14'd5640, 4'd0, 5'd13, 5'd0, 5'd0, 5'd0, 5'd4, 10'd0, 4'd0};  // BD.x5
      9'd386: command_entry = {14'd5641, 4'd8, 5'd5, 5'd5, 5'd12, 5'd0, 5'd0, 10'd0, 4'd0};  // BD.max.m4
      9'd387: command_entry = {14'd5642, 4'd0, 5'd14, 5'd0, 5'd0, 5'd0, 5'd7, 10'd0, 4'd0};  // BD.x6
      9'd388: command_entry = {14'd5643, 4'd8, 5'd5, 5'd5, 5'd13, 5'd0, 5'd0, 10'd0, 4'd0};  // BD.max.m5
      9'd389: command_entry = {14'd5644, 4'd0, 5'd15, 5'd0, 5'd0, 5'd0, 5'd10, 10'd0, 4'd0};  // BD.x7
      9'd390: command_entry = {14'd5645, 4'd8, 5'd5, 5'd5, 5'd14, 5'd0, 5'd0, 10'd0, 4'd0};  // BD.max.m6
      9'd391: command_entry = {14'd5646, 4'd8, 5'd5, 5'd5, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // BD.max.m7
      9'd392: command_entry = {14'd5647, 4'd1, 5'd6, 5'd8, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // trace.a1
      9'd393: command_entry = {14'd5648, 4'd10, 5'd7, 5'd5, 5'd0, 5'd0, 5'd0, 10'd898, 4'd2};  // sB.E
      9'd394: command_entry = {14'd5649, 4'd1, 5'd6, 5'd6, 5'd10, 5'd0, 5'd0, 10'd0, 4'd0};  // trace.a2
      9'd395: command_entry = {14'd5650, 4'd11, 5'd7, 5'd7, 5'd0, 5'd0, 5'd0, 10'd1010, 4'd0};  // sB.E14
      9'd396: command_entry = {14'd5651, 4'd1, 5'd6, 5'd6, 5'd11, 5'd0, 5'd0, 10'd0, 4'd0};  // trace.a3
      9'd397: command_entry = {14'd5652, 4'd12, 5'd5, 5'd7, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // sB
      9'd398: command_entry = {14'd5653, 4'd1, 5'd6, 5'd6, 5'd12, 5'd0, 5'd0, 10'd0, 4'd0};  // trace.a4
      9'd399: command_entry = {14'd5654, 4'd11, 5'd6, 5'd0, 5'd5, 5'd0, 5'd0, 10'd0, 4'd1};  // sB.neg
      9'd400: command_entry = {14'd5655, 4'd1, 5'd6, 5'd6, 5'd13, 5'd0, 5'd0, 10'd0, 4'd0};  // trace.a5
      9'd401: command_entry = {14'd5656, 4'd9, 5'd0, 5'd0, 5'd6, 5'd0, 5'd0, 10'd0, 4'd4};  // sB.fixed
      9'd402: command_entry = {14'd5657, 4'd1, 5'd6, 5'd6, 5'd14, 5'd0, 5'd0, 10'd0, 4'd0};  // trace.a6
      9'd403: command_entry = {14'd5658, 4'd11, 5'd6, 5'd0, 5'd3, 5'd0, 5'd0, 10'd0, 4'd1};  // gpos
      9'd404: command_entry = {14'd5659, 4'd1, 5'd6, 5'd6, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // trace.a7
      9'd405: command_entry = {14'd5736, 4'd0, 5'd8, 5'd0, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // SL.x0
      9'd406: command_entry = {14'd5738, 4'd0, 5'd9, 5'd0, 5'd0, 5'd0, 5'd3, 10'd0, 4'd0};  // SL.x1
      9'd407: command_entry = {14'd5740, 4'd0, 5'd10, 5'd0, 5'd0, 5'd0, 5'd6, 10'd0, 4'd0};  // SL.x2
      9'd408: command_entry = {14'd5741, 4'd1, 5'd7, 5'd8, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // lower.a1
      9'd409: command_entry = {14'd5742, 4'd0, 5'd11, 5'd0, 5'd0, 5'd0, 5'd9, 10'd0, 4'd0};  // SL.x3
      9'd410: command_entry = {14'd5743, 4'd1, 5'd7, 5'd7, 5'd10, 5'd0, 5'd0, 10'd0, 4'd0};  // lower.a2
      9'd411: command_entry = {14'd5744, 4'd0, 5'd12, 5'd0, 5'd0, 5'd0, 5'd1, 10'd0, 4'd0};  // SL.x4
      9'd412: command_entry = {14'd5745, 4'd1, 5'd7, 5'd7, 5'd11, 5'd0, 5'd0, 10'd0, 4'd0};  // lower.a3
      9'd413: command_entry = {14'd5746, 4'd0, 5'd13, 5'd0, 5'd0, 5'd0, 5'd4, 10'd0, 4'd0};  // SL.x5
      9'd414: command_entry = {14'd5747, 4'd1, 5'd7, 5'd7, 5'd12, 5'd0, 5'd0, 10'd0, 4'd0};  // lower.a4
      9'd415: command_entry = {14'd5748, 4'd0, 5'd14, 5'd0, 5'd0, 5'd0, 5'd7, 10'd0, 4'd0};  // SL.x6
      9'd416: command_entry = {14'd5749, 4'd1, 5'd7, 5'd7, 5'd13, 5'd0, 5'd0, 10'd0, 4'd0};  // lower.a5
      9'd417: command_entry = {14'd5750, 4'd0, 5'd15, 5'd0, 5'd0, 5'd0, 5'd10, 10'd0, 4'd0};  // SL.x7
      9'd418: command_entry = {14'd5751, 4'd1, 5'd7, 5'd7, 5'd14, 5'd0, 5'd0, 10'd0, 4'd0};  // lower.a6
      9'd419: command_entry = {14'd5753, 4'd1, 5'd7, 5'd7, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // lower.a7
      9'd420: command_entry = {14'd5755, 4'd7, 5'd7, 5'd7, 5'd0, 5'd0, 5'd0, 10'd1, 4'd0};  // twice
      9'd421: command_entry = {14'd5758, 4'd0, 5'd8, 5'd0, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // SD.x0
      9'd422: command_entry = {14'd5760, 4'd0, 5'd9, 5'd0, 5'd0, 5'd0, 5'd3, 10'd0, 4'd0};  // SD.x1
      9'd423: command_entry = {14'd5762, 4'd0, 5'd10, 5'd0, 5'd0, 5'd0, 5'd6, 10'd0, 4'd0};  // SD.x2
      9'd424: command_entry = {14'd5763, 4'd1, 5'd5, 5'd8, 5'd9, 5'd0, 5'd0, 10'd0, 4'd0};  // diag.a1
      9'd425: command_entry = {14'd5764, 4'd0, 5'd11, 5'd0, 5'd0, 5'd0, 5'd9, 10'd0, 4'd0};  // SD.x3
      9'd426: command_entry = {14'd5765, 4'd1, 5'd5, 5'd5, 5'd10, 5'd0, 5'd0, 10'd0, 4'd0};  // diag.a2
      9'd427: command_entry = {14'd5766, 4'd0, 5'd12, 5'd0, 5'd0, 5'd0, 5'd1, 10'd0, 4'd0};  // SD.x4
      9'd428: command_entry = {14'd5767, 4'd1, 5'd5, 5'd5, 5'd11, 5'd0, 5'd0, 10'd0, 4'd0};  // diag.a3
      9'd429: command_entry = {14'd5768, 4'd0, 5'd13, 5'd0, 5'd0, 5'd0, 5'd4, 10'd0, 4'd0};  // SD.x5
      9'd430: command_entry = {14'd5769, 4'd1, 5'd5, 5'd5, 5'd12, 5'd0, 5'd0, 10'd0, 4'd0};  // diag.a4
      9'd431: command_entry = {14'd5770, 4'd0, 5'd14, 5'd0, 5'd0, 5'd0, 5'd7, 10'd0, 4'd0};  // SD.x6
      9'd432: command_entry = {14'd5771, 4'd1, 5'd5, 5'd5, 5'd13, 5'd0, 5'd0, 10'd0, 4'd0};  // diag.a5
      9'd433: command_entry = {14'd5772, 4'd0, 5'd15, 5'd0, 5'd0, 5'd0, 5'd10, 10'd0, 4'd0};  // SD.x7
      9'd434: command_entry = {14'd5773, 4'd1, 5'd5, 5'd5, 5'd14, 5'd0, 5'd0, 10'd0, 4'd0};  // diag.a6
      9'd435: command_entry = {14'd5775, 4'd1, 5'd5, 5'd5, 5'd15, 5'd0, 5'd0, 10'd0, 4'd0};  // diag.a7
      9'd436: command_entry = {14'd5777, 4'd2, 5'd7, 5'd7, 5'd5, 5'd0, 5'd0, 10'd0, 4'd0};  // sq
      9'd437: command_entry = {14'd5780, 4'd11, 5'd7, 5'd0, 5'd4, 5'd0, 5'd0, 10'd0, 4'd5};  // m2eT
      9'd438: command_entry = {14'd5781, 4'd7, 5'd6, 5'd6, 5'd7, 5'd0, 5'd0, 10'd0, 4'd0};  // trb
      9'd439: command_entry = {14'd5782, 4'd11, 5'd7, 5'd0, 5'd4, 5'd0, 5'd0, 10'd0, 4'd9};  // m4eT
      9'd440: command_entry = {14'd5783, 4'd11, 5'd7, 5'd7, 5'd5, 5'd0, 5'd0, 10'd0, 4'd4};  // sqexp
      9'd441: command_entry = {14'd5784, 4'd7, 5'd7, 5'd7, 5'd7, 5'd0, 5'd0, 10'd0, 4'd0};  // sqb
      9'd442: command_entry = {14'd5785, 4'd3, 5'd7, 5'd4, 5'd7, 5'd0, 5'd0, 10'd0, 4'd0};  // lsq
      9'd443: command_entry = {14'd5786, 4'd11, 5'd6, 5'd6, 5'd7, 5'd0, 5'd0, 10'd0, 4'd1};  // yexp
      9'd444: command_entry = {14'd5788, 4'd2, 5'd6, 5'd6, 5'd7, 5'd0, 5'd0, 10'd0, 4'd0};  // nu
      9'd445: command_entry = {14'd5791, 4'd7, 5'd6, 5'd6, 5'd6, 5'd0, 5'd0, 10'd0, 4'd0};  // y
      9'd446: command_entry = {14'd5792, 4'd4, 5'd8, 5'd6, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // ry
      9'd447: command_entry = {14'd5796, 4'd7, 5'd8, 5'd8, 5'd0, 5'd0, 5'd0, 10'd15, 4'd0};  // k0
      9'd448: command_entry = {14'd5797, 4'd10, 5'd6, 5'd8, 5'd0, 5'd0, 5'd0, 10'd126, 4'd3};  // w.E
      9'd449: command_entry = {14'd5798, 4'd12, 5'd6, 5'd6, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // w.limit
      9'd450: command_entry = {14'd5799, 4'd7, 5'd9, 5'd8, 5'd6, 5'd0, 5'd0, 10'd0, 4'd0};  // kappa
      9'd451: command_entry = {14'd5800, 4'd9, 5'd0, 5'd9, 5'd0, 5'd0, 5'd0, 10'd0, 4'd0};  // kappa.fixed
      9'd452: command_entry = {14'd5801, 4'd11, 5'd7, 5'd0, 5'd6, 5'd0, 5'd0, 10'd0, 4'd1};  // W.neg
      9'd453: command_entry = {14'd5812, 4'd9, 5'd0, 5'd0, 5'd7, 5'd0, 5'd0, 10'd0, 4'd4};  // w.fixed
      default: command_entry = {14'h3fff, 43'd0};
    endcase
  endfunction

  // span unit op table: cycle, kind, first, last, product, E entry, B entry,
  // write entry, M16 entry (model/schedule.py --rtl)
  function automatic logic [43:0] span_entry(input logic [8:0] index);
    case (index)
      9'd0  : span_entry = {14'd4812, 3'd0, 1'd1, 1'd1, 1'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.0.pivot
      9'd1  : span_entry = {14'd4931, 3'd1, 1'd1, 1'd1, 1'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd0, 3'd1, 3'd0};  // S.0.chol
      9'd2  : span_entry = {14'd4932, 3'd1, 1'd1, 1'd1, 1'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd2, 3'd0, 3'd2, 3'd0};  // S.0.chol
      9'd3  : span_entry = {14'd4933, 3'd1, 1'd1, 1'd1, 1'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd3, 3'd0, 3'd3, 3'd0};  // S.0.chol
      9'd4  : span_entry = {14'd4934, 3'd1, 1'd1, 1'd1, 1'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd4, 3'd0, 3'd4, 3'd0};  // S.0.chol
      9'd5  : span_entry = {14'd4935, 3'd1, 1'd1, 1'd1, 1'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd5, 3'd0, 3'd5, 3'd0};  // S.0.chol
      9'd6  : span_entry = {14'd4936, 3'd1, 1'd1, 1'd1, 1'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd6, 3'd0, 3'd6, 3'd0};  // S.0.chol
      9'd7  : span_entry = {14'd4937, 3'd1, 1'd1, 1'd1, 1'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd7, 3'd0, 3'd7, 3'd0};  // S.0.chol
      9'd8  : span_entry = {14'd4938, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd1, 3'd0, 3'd1, 3'd0, 3'd0, 3'd0};  // S.0.scale
      9'd9  : span_entry = {14'd4939, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd2, 3'd0, 3'd2, 3'd0, 3'd0, 3'd0};  // S.0.scale
      9'd10 : span_entry = {14'd4940, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd3, 3'd0, 3'd3, 3'd0, 3'd0, 3'd0};  // S.0.scale
      9'd11 : span_entry = {14'd4941, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd4, 3'd0, 3'd4, 3'd0, 3'd0, 3'd0};  // S.0.scale
      9'd12 : span_entry = {14'd4942, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd5, 3'd0, 3'd5, 3'd0, 3'd0, 3'd0};  // S.0.scale
      9'd13 : span_entry = {14'd4943, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd0, 3'd6, 3'd0, 3'd0, 3'd0};  // S.0.scale
      9'd14 : span_entry = {14'd4944, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd7, 3'd0, 3'd7, 3'd0, 3'd0, 3'd0};  // S.0.scale
      9'd15 : span_entry = {14'd4945, 3'd5, 1'd0, 1'd0, 1'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.0.diag
      9'd16 : span_entry = {14'd4946, 3'd0, 1'd1, 1'd1, 1'd1, 3'd1, 3'd0, 3'd1, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1};  // S.1.pivot
      9'd17 : span_entry = {14'd5043, 3'd1, 1'd1, 1'd1, 1'd1, 3'd1, 3'd0, 3'd2, 3'd0, 3'd2, 3'd1, 3'd2, 3'd1};  // S.1.chol
      9'd18 : span_entry = {14'd5044, 3'd1, 1'd1, 1'd1, 1'd1, 3'd1, 3'd0, 3'd3, 3'd0, 3'd3, 3'd1, 3'd3, 3'd1};  // S.1.chol
      9'd19 : span_entry = {14'd5045, 3'd1, 1'd1, 1'd1, 1'd1, 3'd1, 3'd0, 3'd4, 3'd0, 3'd4, 3'd1, 3'd4, 3'd1};  // S.1.chol
      9'd20 : span_entry = {14'd5046, 3'd1, 1'd1, 1'd1, 1'd1, 3'd1, 3'd0, 3'd5, 3'd0, 3'd5, 3'd1, 3'd5, 3'd1};  // S.1.chol
      9'd21 : span_entry = {14'd5047, 3'd1, 1'd1, 1'd1, 1'd1, 3'd1, 3'd0, 3'd6, 3'd0, 3'd6, 3'd1, 3'd6, 3'd1};  // S.1.chol
      9'd22 : span_entry = {14'd5048, 3'd1, 1'd1, 1'd1, 1'd1, 3'd1, 3'd0, 3'd7, 3'd0, 3'd7, 3'd1, 3'd7, 3'd1};  // S.1.chol
      9'd23 : span_entry = {14'd5049, 3'd2, 1'd1, 1'd1, 1'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd1, 3'd0, 3'd0, 3'd0};  // S.1.coef
      9'd24 : span_entry = {14'd5053, 3'd3, 1'd1, 1'd1, 1'd1, 3'd0, 3'd0, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.1.square
      9'd25 : span_entry = {14'd5070, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd2, 3'd1, 3'd2, 3'd1, 3'd0, 3'd0};  // S.1.scale
      9'd26 : span_entry = {14'd5071, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd3, 3'd1, 3'd3, 3'd1, 3'd0, 3'd0};  // S.1.scale
      9'd27 : span_entry = {14'd5072, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd4, 3'd1, 3'd4, 3'd1, 3'd0, 3'd0};  // S.1.scale
      9'd28 : span_entry = {14'd5073, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd5, 3'd1, 3'd5, 3'd1, 3'd0, 3'd0};  // S.1.scale
      9'd29 : span_entry = {14'd5074, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd1, 3'd6, 3'd1, 3'd0, 3'd0};  // S.1.scale
      9'd30 : span_entry = {14'd5075, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd7, 3'd1, 3'd7, 3'd1, 3'd0, 3'd0};  // S.1.scale
      9'd31 : span_entry = {14'd5076, 3'd5, 1'd0, 1'd0, 1'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd0, 3'd0};  // S.1.diag
      9'd32 : span_entry = {14'd5077, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd1, 3'd0, 3'd1, 3'd0, 3'd0, 3'd0};  // S.1.row
      9'd33 : span_entry = {14'd5078, 3'd0, 1'd1, 1'd0, 1'd1, 3'd2, 3'd0, 3'd2, 3'd0, 3'd0, 3'd0, 3'd2, 3'd2};  // S.2.pivot
      9'd34 : span_entry = {14'd5079, 3'd0, 1'd0, 1'd1, 1'd1, 3'd2, 3'd1, 3'd2, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.2.pivot
      9'd35 : span_entry = {14'd5155, 3'd1, 1'd1, 1'd0, 1'd1, 3'd2, 3'd0, 3'd3, 3'd0, 3'd0, 3'd0, 3'd3, 3'd2};  // S.2.chol
      9'd36 : span_entry = {14'd5156, 3'd1, 1'd0, 1'd1, 1'd1, 3'd2, 3'd1, 3'd3, 3'd1, 3'd3, 3'd2, 3'd0, 3'd0};  // S.2.chol
      9'd37 : span_entry = {14'd5157, 3'd1, 1'd1, 1'd0, 1'd1, 3'd2, 3'd0, 3'd4, 3'd0, 3'd0, 3'd0, 3'd4, 3'd2};  // S.2.chol
      9'd38 : span_entry = {14'd5158, 3'd1, 1'd0, 1'd1, 1'd1, 3'd2, 3'd1, 3'd4, 3'd1, 3'd4, 3'd2, 3'd0, 3'd0};  // S.2.chol
      9'd39 : span_entry = {14'd5159, 3'd1, 1'd1, 1'd0, 1'd1, 3'd2, 3'd0, 3'd5, 3'd0, 3'd0, 3'd0, 3'd5, 3'd2};  // S.2.chol
      9'd40 : span_entry = {14'd5160, 3'd1, 1'd0, 1'd1, 1'd1, 3'd2, 3'd1, 3'd5, 3'd1, 3'd5, 3'd2, 3'd0, 3'd0};  // S.2.chol
      9'd41 : span_entry = {14'd5161, 3'd1, 1'd1, 1'd0, 1'd1, 3'd2, 3'd0, 3'd6, 3'd0, 3'd0, 3'd0, 3'd6, 3'd2};  // S.2.chol
      9'd42 : span_entry = {14'd5162, 3'd1, 1'd0, 1'd1, 1'd1, 3'd2, 3'd1, 3'd6, 3'd1, 3'd6, 3'd2, 3'd0, 3'd0};  // S.2.chol
      9'd43 : span_entry = {14'd5163, 3'd1, 1'd1, 1'd0, 1'd1, 3'd2, 3'd0, 3'd7, 3'd0, 3'd0, 3'd0, 3'd7, 3'd2};  // S.2.chol
      9'd44 : span_entry = {14'd5164, 3'd1, 1'd0, 1'd1, 1'd1, 3'd2, 3'd1, 3'd7, 3'd1, 3'd7, 3'd2, 3'd0, 3'd0};  // S.2.chol
      9'd45 : span_entry = {14'd5165, 3'd2, 1'd1, 1'd0, 1'd1, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.2.coef
      9'd46 : span_entry = {14'd5166, 3'd2, 1'd0, 1'd1, 1'd1, 3'd2, 3'd1, 3'd1, 3'd0, 3'd2, 3'd0, 3'd0, 3'd0};  // S.2.coef
      9'd47 : span_entry = {14'd5167, 3'd2, 1'd1, 1'd1, 1'd1, 3'd2, 3'd1, 3'd1, 3'd1, 3'd2, 3'd1, 3'd0, 3'd0};  // S.2.coef
      9'd48 : span_entry = {14'd5170, 3'd3, 1'd1, 1'd0, 1'd1, 3'd0, 3'd0, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.2.square
      9'd49 : span_entry = {14'd5171, 3'd3, 1'd0, 1'd1, 1'd1, 3'd0, 3'd0, 3'd2, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.2.square
      9'd50 : span_entry = {14'd5188, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd3, 3'd2, 3'd3, 3'd2, 3'd0, 3'd0};  // S.2.scale
      9'd51 : span_entry = {14'd5189, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd4, 3'd2, 3'd4, 3'd2, 3'd0, 3'd0};  // S.2.scale
      9'd52 : span_entry = {14'd5190, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd5, 3'd2, 3'd5, 3'd2, 3'd0, 3'd0};  // S.2.scale
      9'd53 : span_entry = {14'd5191, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd2, 3'd6, 3'd2, 3'd0, 3'd0};  // S.2.scale
      9'd54 : span_entry = {14'd5192, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd7, 3'd2, 3'd7, 3'd2, 3'd0, 3'd0};  // S.2.scale
      9'd55 : span_entry = {14'd5193, 3'd5, 1'd0, 1'd0, 1'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd2, 3'd2, 3'd0, 3'd0};  // S.2.diag
      9'd56 : span_entry = {14'd5194, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd2, 3'd0, 3'd2, 3'd0, 3'd0, 3'd0};  // S.2.row
      9'd57 : span_entry = {14'd5195, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd2, 3'd1, 3'd2, 3'd1, 3'd0, 3'd0};  // S.2.row
      9'd58 : span_entry = {14'd5196, 3'd0, 1'd1, 1'd0, 1'd1, 3'd3, 3'd0, 3'd3, 3'd0, 3'd0, 3'd0, 3'd3, 3'd3};  // S.3.pivot
      9'd59 : span_entry = {14'd5197, 3'd0, 1'd0, 1'd0, 1'd1, 3'd3, 3'd1, 3'd3, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.3.pivot
      9'd60 : span_entry = {14'd5198, 3'd0, 1'd0, 1'd1, 1'd1, 3'd3, 3'd2, 3'd3, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.3.pivot
      9'd61 : span_entry = {14'd5211, 3'd1, 1'd1, 1'd0, 1'd1, 3'd3, 3'd0, 3'd4, 3'd0, 3'd0, 3'd0, 3'd4, 3'd3};  // S.3.chol
      9'd62 : span_entry = {14'd5212, 3'd1, 1'd0, 1'd0, 1'd1, 3'd3, 3'd1, 3'd4, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.3.chol
      9'd63 : span_entry = {14'd5213, 3'd1, 1'd0, 1'd1, 1'd1, 3'd3, 3'd2, 3'd4, 3'd2, 3'd4, 3'd3, 3'd0, 3'd0};  // S.3.chol
      9'd64 : span_entry = {14'd5214, 3'd1, 1'd1, 1'd0, 1'd1, 3'd3, 3'd0, 3'd5, 3'd0, 3'd0, 3'd0, 3'd5, 3'd3};  // S.3.chol
      9'd65 : span_entry = {14'd5215, 3'd1, 1'd0, 1'd0, 1'd1, 3'd3, 3'd1, 3'd5, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.3.chol
      9'd66 : span_entry = {14'd5216, 3'd1, 1'd0, 1'd1, 1'd1, 3'd3, 3'd2, 3'd5, 3'd2, 3'd5, 3'd3, 3'd0, 3'd0};  // S.3.chol
      9'd67 : span_entry = {14'd5217, 3'd1, 1'd1, 1'd0, 1'd1, 3'd3, 3'd0, 3'd6, 3'd0, 3'd0, 3'd0, 3'd6, 3'd3};  // S.3.chol
      9'd68 : span_entry = {14'd5218, 3'd1, 1'd0, 1'd0, 1'd1, 3'd3, 3'd1, 3'd6, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.3.chol
      9'd69 : span_entry = {14'd5219, 3'd1, 1'd0, 1'd1, 1'd1, 3'd3, 3'd2, 3'd6, 3'd2, 3'd6, 3'd3, 3'd0, 3'd0};  // S.3.chol
      9'd70 : span_entry = {14'd5220, 3'd1, 1'd1, 1'd0, 1'd1, 3'd3, 3'd0, 3'd7, 3'd0, 3'd0, 3'd0, 3'd7, 3'd3};  // S.3.chol
      9'd71 : span_entry = {14'd5221, 3'd1, 1'd0, 1'd0, 1'd1, 3'd3, 3'd1, 3'd7, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.3.chol
      9'd72 : span_entry = {14'd5222, 3'd1, 1'd0, 1'd1, 1'd1, 3'd3, 3'd2, 3'd7, 3'd2, 3'd7, 3'd3, 3'd0, 3'd0};  // S.3.chol
      9'd73 : span_entry = {14'd5223, 3'd2, 1'd1, 1'd0, 1'd1, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.3.coef
      9'd74 : span_entry = {14'd5224, 3'd2, 1'd0, 1'd0, 1'd1, 3'd3, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.3.coef
      9'd75 : span_entry = {14'd5225, 3'd2, 1'd0, 1'd1, 1'd1, 3'd3, 3'd2, 3'd2, 3'd0, 3'd3, 3'd0, 3'd0, 3'd0};  // S.3.coef
      9'd76 : span_entry = {14'd5226, 3'd2, 1'd1, 1'd0, 1'd1, 3'd3, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.3.coef
      9'd77 : span_entry = {14'd5227, 3'd2, 1'd0, 1'd1, 1'd1, 3'd3, 3'd2, 3'd2, 3'd1, 3'd3, 3'd1, 3'd0, 3'd0};  // S.3.coef
      9'd78 : span_entry = {14'd5228, 3'd2, 1'd1, 1'd1, 1'd1, 3'd3, 3'd2, 3'd2, 3'd2, 3'd3, 3'd2, 3'd0, 3'd0};  // S.3.coef
      9'd79 : span_entry = {14'd5229, 3'd3, 1'd1, 1'd0, 1'd1, 3'd0, 3'd0, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.3.square
      9'd80 : span_entry = {14'd5231, 3'd3, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd3, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.3.square
      9'd81 : span_entry = {14'd5232, 3'd3, 1'd0, 1'd1, 1'd1, 3'd0, 3'd0, 3'd3, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.3.square
      9'd82 : span_entry = {14'd5249, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd4, 3'd3, 3'd4, 3'd3, 3'd0, 3'd0};  // S.3.scale
      9'd83 : span_entry = {14'd5250, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd5, 3'd3, 3'd5, 3'd3, 3'd0, 3'd0};  // S.3.scale
      9'd84 : span_entry = {14'd5251, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd3, 3'd6, 3'd3, 3'd0, 3'd0};  // S.3.scale
      9'd85 : span_entry = {14'd5252, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd7, 3'd3, 3'd7, 3'd3, 3'd0, 3'd0};  // S.3.scale
      9'd86 : span_entry = {14'd5253, 3'd5, 1'd0, 1'd0, 1'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd3, 3'd3, 3'd0, 3'd0};  // S.3.diag
      9'd87 : span_entry = {14'd5254, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd3, 3'd0, 3'd3, 3'd0, 3'd0, 3'd0};  // S.3.row
      9'd88 : span_entry = {14'd5255, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd3, 3'd1, 3'd3, 3'd1, 3'd0, 3'd0};  // S.3.row
      9'd89 : span_entry = {14'd5256, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd3, 3'd2, 3'd3, 3'd2, 3'd0, 3'd0};  // S.3.row
      9'd90 : span_entry = {14'd5257, 3'd0, 1'd1, 1'd0, 1'd1, 3'd4, 3'd0, 3'd4, 3'd0, 3'd0, 3'd0, 3'd4, 3'd4};  // S.4.pivot
      9'd91 : span_entry = {14'd5258, 3'd0, 1'd0, 1'd0, 1'd1, 3'd4, 3'd1, 3'd4, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.pivot
      9'd92 : span_entry = {14'd5259, 3'd0, 1'd0, 1'd0, 1'd1, 3'd4, 3'd2, 3'd4, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.pivot
      9'd93 : span_entry = {14'd5260, 3'd0, 1'd0, 1'd1, 1'd1, 3'd4, 3'd3, 3'd4, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.pivot
      9'd94 : span_entry = {14'd5267, 3'd1, 1'd1, 1'd0, 1'd1, 3'd4, 3'd0, 3'd5, 3'd0, 3'd0, 3'd0, 3'd5, 3'd4};  // S.4.chol
      9'd95 : span_entry = {14'd5268, 3'd1, 1'd0, 1'd0, 1'd1, 3'd4, 3'd1, 3'd5, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.chol
      9'd96 : span_entry = {14'd5269, 3'd1, 1'd0, 1'd0, 1'd1, 3'd4, 3'd2, 3'd5, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.chol
      9'd97 : span_entry = {14'd5270, 3'd1, 1'd0, 1'd1, 1'd1, 3'd4, 3'd3, 3'd5, 3'd3, 3'd5, 3'd4, 3'd0, 3'd0};  // S.4.chol
      9'd98 : span_entry = {14'd5271, 3'd1, 1'd1, 1'd0, 1'd1, 3'd4, 3'd0, 3'd6, 3'd0, 3'd0, 3'd0, 3'd6, 3'd4};  // S.4.chol
      9'd99 : span_entry = {14'd5272, 3'd1, 1'd0, 1'd0, 1'd1, 3'd4, 3'd1, 3'd6, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.chol
      9'd100: span_entry = {14'd5273, 3'd1, 1'd0, 1'd0, 1'd1, 3'd4, 3'd2, 3'd6, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.chol
      9'd101: span_entry = {14'd5274, 3'd1, 1'd0, 1'd1, 1'd1, 3'd4, 3'd3, 3'd6, 3'd3, 3'd6, 3'd4, 3'd0, 3'd0};  // S.4.chol
      9'd102: span_entry = {14'd5275, 3'd1, 1'd1, 1'd0, 1'd1, 3'd4, 3'd0, 3'd7, 3'd0, 3'd0, 3'd0, 3'd7, 3'd4};  // S.4.chol
      9'd103: span_entry = {14'd5276, 3'd1, 1'd0, 1'd0, 1'd1, 3'd4, 3'd1, 3'd7, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.chol
      9'd104: span_entry = {14'd5277, 3'd1, 1'd0, 1'd0, 1'd1, 3'd4, 3'd2, 3'd7, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.chol
      9'd105: span_entry = {14'd5278, 3'd1, 1'd0, 1'd1, 1'd1, 3'd4, 3'd3, 3'd7, 3'd3, 3'd7, 3'd4, 3'd0, 3'd0};  // S.4.chol
      9'd106: span_entry = {14'd5279, 3'd2, 1'd1, 1'd0, 1'd1, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.coef
      9'd107: span_entry = {14'd5280, 3'd2, 1'd0, 1'd0, 1'd1, 3'd4, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.coef
      9'd108: span_entry = {14'd5281, 3'd2, 1'd0, 1'd0, 1'd1, 3'd4, 3'd2, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.coef
      9'd109: span_entry = {14'd5282, 3'd2, 1'd0, 1'd1, 1'd1, 3'd4, 3'd3, 3'd3, 3'd0, 3'd4, 3'd0, 3'd0, 3'd0};  // S.4.coef
      9'd110: span_entry = {14'd5283, 3'd2, 1'd1, 1'd0, 1'd1, 3'd4, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.coef
      9'd111: span_entry = {14'd5284, 3'd2, 1'd0, 1'd0, 1'd1, 3'd4, 3'd2, 3'd2, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.coef
      9'd112: span_entry = {14'd5285, 3'd2, 1'd0, 1'd1, 1'd1, 3'd4, 3'd3, 3'd3, 3'd1, 3'd4, 3'd1, 3'd0, 3'd0};  // S.4.coef
      9'd113: span_entry = {14'd5286, 3'd2, 1'd1, 1'd0, 1'd1, 3'd4, 3'd2, 3'd2, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.coef
      9'd114: span_entry = {14'd5287, 3'd2, 1'd0, 1'd1, 1'd1, 3'd4, 3'd3, 3'd3, 3'd2, 3'd4, 3'd2, 3'd0, 3'd0};  // S.4.coef
      9'd115: span_entry = {14'd5288, 3'd2, 1'd1, 1'd1, 1'd1, 3'd4, 3'd3, 3'd3, 3'd3, 3'd4, 3'd3, 3'd0, 3'd0};  // S.4.coef
      9'd116: span_entry = {14'd5289, 3'd3, 1'd1, 1'd0, 1'd1, 3'd0, 3'd0, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.square
      9'd117: span_entry = {14'd5290, 3'd3, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd4, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.square
      9'd118: span_entry = {14'd5291, 3'd3, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd4, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.square
      9'd119: span_entry = {14'd5292, 3'd3, 1'd0, 1'd1, 1'd1, 3'd0, 3'd0, 3'd4, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.4.square
      9'd120: span_entry = {14'd5309, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd5, 3'd4, 3'd5, 3'd4, 3'd0, 3'd0};  // S.4.scale
      9'd121: span_entry = {14'd5310, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd4, 3'd6, 3'd4, 3'd0, 3'd0};  // S.4.scale
      9'd122: span_entry = {14'd5311, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd7, 3'd4, 3'd7, 3'd4, 3'd0, 3'd0};  // S.4.scale
      9'd123: span_entry = {14'd5312, 3'd5, 1'd0, 1'd0, 1'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd4, 3'd4, 3'd0, 3'd0};  // S.4.diag
      9'd124: span_entry = {14'd5313, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd4, 3'd0, 3'd4, 3'd0, 3'd0, 3'd0};  // S.4.row
      9'd125: span_entry = {14'd5314, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd4, 3'd1, 3'd4, 3'd1, 3'd0, 3'd0};  // S.4.row
      9'd126: span_entry = {14'd5315, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd4, 3'd2, 3'd4, 3'd2, 3'd0, 3'd0};  // S.4.row
      9'd127: span_entry = {14'd5316, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd4, 3'd3, 3'd4, 3'd3, 3'd0, 3'd0};  // S.4.row
      9'd128: span_entry = {14'd5317, 3'd0, 1'd1, 1'd0, 1'd1, 3'd5, 3'd0, 3'd5, 3'd0, 3'd0, 3'd0, 3'd5, 3'd5};  // S.5.pivot
      9'd129: span_entry = {14'd5318, 3'd0, 1'd0, 1'd0, 1'd1, 3'd5, 3'd1, 3'd5, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.pivot
      9'd130: span_entry = {14'd5319, 3'd0, 1'd0, 1'd0, 1'd1, 3'd5, 3'd2, 3'd5, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.pivot
      9'd131: span_entry = {14'd5320, 3'd0, 1'd0, 1'd0, 1'd1, 3'd5, 3'd3, 3'd5, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.pivot
      9'd132: span_entry = {14'd5321, 3'd0, 1'd0, 1'd1, 1'd1, 3'd5, 3'd4, 3'd5, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.pivot
      9'd133: span_entry = {14'd5323, 3'd1, 1'd1, 1'd0, 1'd1, 3'd5, 3'd0, 3'd6, 3'd0, 3'd0, 3'd0, 3'd6, 3'd5};  // S.5.chol
      9'd134: span_entry = {14'd5324, 3'd1, 1'd0, 1'd0, 1'd1, 3'd5, 3'd1, 3'd6, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.chol
      9'd135: span_entry = {14'd5325, 3'd1, 1'd0, 1'd0, 1'd1, 3'd5, 3'd2, 3'd6, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.chol
      9'd136: span_entry = {14'd5326, 3'd1, 1'd0, 1'd0, 1'd1, 3'd5, 3'd3, 3'd6, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.chol
      9'd137: span_entry = {14'd5327, 3'd1, 1'd0, 1'd1, 1'd1, 3'd5, 3'd4, 3'd6, 3'd4, 3'd6, 3'd5, 3'd0, 3'd0};  // S.5.chol
      9'd138: span_entry = {14'd5328, 3'd1, 1'd1, 1'd0, 1'd1, 3'd5, 3'd0, 3'd7, 3'd0, 3'd0, 3'd0, 3'd7, 3'd5};  // S.5.chol
      9'd139: span_entry = {14'd5329, 3'd1, 1'd0, 1'd0, 1'd1, 3'd5, 3'd1, 3'd7, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.chol
      9'd140: span_entry = {14'd5330, 3'd1, 1'd0, 1'd0, 1'd1, 3'd5, 3'd2, 3'd7, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.chol
      9'd141: span_entry = {14'd5331, 3'd1, 1'd0, 1'd0, 1'd1, 3'd5, 3'd3, 3'd7, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.chol
      9'd142: span_entry = {14'd5332, 3'd1, 1'd0, 1'd1, 1'd1, 3'd5, 3'd4, 3'd7, 3'd4, 3'd7, 3'd5, 3'd0, 3'd0};  // S.5.chol
      9'd143: span_entry = {14'd5333, 3'd2, 1'd1, 1'd0, 1'd1, 3'd5, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.coef
      9'd144: span_entry = {14'd5334, 3'd2, 1'd0, 1'd0, 1'd1, 3'd5, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.coef
      9'd145: span_entry = {14'd5335, 3'd2, 1'd0, 1'd0, 1'd1, 3'd5, 3'd2, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.coef
      9'd146: span_entry = {14'd5336, 3'd2, 1'd0, 1'd0, 1'd1, 3'd5, 3'd3, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.coef
      9'd147: span_entry = {14'd5337, 3'd2, 1'd0, 1'd1, 1'd1, 3'd5, 3'd4, 3'd4, 3'd0, 3'd5, 3'd0, 3'd0, 3'd0};  // S.5.coef
      9'd148: span_entry = {14'd5338, 3'd2, 1'd1, 1'd0, 1'd1, 3'd5, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.coef
      9'd149: span_entry = {14'd5339, 3'd2, 1'd0, 1'd0, 1'd1, 3'd5, 3'd2, 3'd2, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.coef
      9'd150: span_entry = {14'd5340, 3'd2, 1'd0, 1'd0, 1'd1, 3'd5, 3'd3, 3'd3, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.coef
      9'd151: span_entry = {14'd5341, 3'd2, 1'd0, 1'd1, 1'd1, 3'd5, 3'd4, 3'd4, 3'd1, 3'd5, 3'd1, 3'd0, 3'd0};  // S.5.coef
      9'd152: span_entry = {14'd5342, 3'd2, 1'd1, 1'd0, 1'd1, 3'd5, 3'd2, 3'd2, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.coef
      9'd153: span_entry = {14'd5343, 3'd2, 1'd0, 1'd0, 1'd1, 3'd5, 3'd3, 3'd3, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.coef
      9'd154: span_entry = {14'd5344, 3'd2, 1'd0, 1'd1, 1'd1, 3'd5, 3'd4, 3'd4, 3'd2, 3'd5, 3'd2, 3'd0, 3'd0};  // S.5.coef
      9'd155: span_entry = {14'd5345, 3'd2, 1'd1, 1'd0, 1'd1, 3'd5, 3'd3, 3'd3, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.coef
      9'd156: span_entry = {14'd5346, 3'd2, 1'd0, 1'd1, 1'd1, 3'd5, 3'd4, 3'd4, 3'd3, 3'd5, 3'd3, 3'd0, 3'd0};  // S.5.coef
      9'd157: span_entry = {14'd5347, 3'd2, 1'd1, 1'd1, 1'd1, 3'd5, 3'd4, 3'd4, 3'd4, 3'd5, 3'd4, 3'd0, 3'd0};  // S.5.coef
      9'd158: span_entry = {14'd5348, 3'd3, 1'd1, 1'd0, 1'd1, 3'd0, 3'd0, 3'd5, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.square
      9'd159: span_entry = {14'd5349, 3'd3, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd5, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.square
      9'd160: span_entry = {14'd5350, 3'd3, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd5, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.square
      9'd161: span_entry = {14'd5351, 3'd3, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd5, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.square
      9'd162: span_entry = {14'd5352, 3'd3, 1'd0, 1'd1, 1'd1, 3'd0, 3'd0, 3'd5, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0};  // S.5.square
      9'd163: span_entry = {14'd5369, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd5, 3'd6, 3'd5, 3'd0, 3'd0};  // S.5.scale
      9'd164: span_entry = {14'd5370, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd7, 3'd5, 3'd7, 3'd5, 3'd0, 3'd0};  // S.5.scale
      9'd165: span_entry = {14'd5371, 3'd5, 1'd0, 1'd0, 1'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd5, 3'd5, 3'd0, 3'd0};  // S.5.diag
      9'd166: span_entry = {14'd5372, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd5, 3'd0, 3'd5, 3'd0, 3'd0, 3'd0};  // S.5.row
      9'd167: span_entry = {14'd5373, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd5, 3'd1, 3'd5, 3'd1, 3'd0, 3'd0};  // S.5.row
      9'd168: span_entry = {14'd5374, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd5, 3'd2, 3'd5, 3'd2, 3'd0, 3'd0};  // S.5.row
      9'd169: span_entry = {14'd5375, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd5, 3'd3, 3'd5, 3'd3, 3'd0, 3'd0};  // S.5.row
      9'd170: span_entry = {14'd5376, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd5, 3'd4, 3'd5, 3'd4, 3'd0, 3'd0};  // S.5.row
      9'd171: span_entry = {14'd5377, 3'd0, 1'd1, 1'd0, 1'd1, 3'd6, 3'd0, 3'd6, 3'd0, 3'd0, 3'd0, 3'd6, 3'd6};  // S.6.pivot
      9'd172: span_entry = {14'd5378, 3'd0, 1'd0, 1'd0, 1'd1, 3'd6, 3'd1, 3'd6, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.pivot
      9'd173: span_entry = {14'd5379, 3'd0, 1'd0, 1'd0, 1'd1, 3'd6, 3'd2, 3'd6, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.pivot
      9'd174: span_entry = {14'd5380, 3'd0, 1'd0, 1'd0, 1'd1, 3'd6, 3'd3, 3'd6, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.pivot
      9'd175: span_entry = {14'd5381, 3'd0, 1'd0, 1'd0, 1'd1, 3'd6, 3'd4, 3'd6, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.pivot
      9'd176: span_entry = {14'd5382, 3'd0, 1'd0, 1'd1, 1'd1, 3'd6, 3'd5, 3'd6, 3'd5, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.pivot
      9'd177: span_entry = {14'd5383, 3'd1, 1'd1, 1'd0, 1'd1, 3'd6, 3'd0, 3'd7, 3'd0, 3'd0, 3'd0, 3'd7, 3'd6};  // S.6.chol
      9'd178: span_entry = {14'd5384, 3'd1, 1'd0, 1'd0, 1'd1, 3'd6, 3'd1, 3'd7, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.chol
      9'd179: span_entry = {14'd5385, 3'd1, 1'd0, 1'd0, 1'd1, 3'd6, 3'd2, 3'd7, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.chol
      9'd180: span_entry = {14'd5386, 3'd1, 1'd0, 1'd0, 1'd1, 3'd6, 3'd3, 3'd7, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.chol
      9'd181: span_entry = {14'd5387, 3'd1, 1'd0, 1'd0, 1'd1, 3'd6, 3'd4, 3'd7, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.chol
      9'd182: span_entry = {14'd5388, 3'd1, 1'd0, 1'd1, 1'd1, 3'd6, 3'd5, 3'd7, 3'd5, 3'd7, 3'd6, 3'd0, 3'd0};  // S.6.chol
      9'd183: span_entry = {14'd5389, 3'd2, 1'd1, 1'd0, 1'd1, 3'd6, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.coef
      9'd184: span_entry = {14'd5390, 3'd2, 1'd0, 1'd0, 1'd1, 3'd6, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.coef
      9'd185: span_entry = {14'd5391, 3'd2, 1'd0, 1'd0, 1'd1, 3'd6, 3'd2, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.coef
      9'd186: span_entry = {14'd5392, 3'd2, 1'd0, 1'd0, 1'd1, 3'd6, 3'd3, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.coef
      9'd187: span_entry = {14'd5393, 3'd2, 1'd0, 1'd0, 1'd1, 3'd6, 3'd4, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.coef
      9'd188: span_entry = {14'd5394, 3'd2, 1'd0, 1'd1, 1'd1, 3'd6, 3'd5, 3'd5, 3'd0, 3'd6, 3'd0, 3'd0, 3'd0};  // S.6.coef
      9'd189: span_entry = {14'd5395, 3'd2, 1'd1, 1'd0, 1'd1, 3'd6, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.coef
      9'd190: span_entry = {14'd5396, 3'd2, 1'd0, 1'd0, 1'd1, 3'd6, 3'd2, 3'd2, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.coef
      9'd191: span_entry = {14'd5397, 3'd2, 1'd0, 1'd0, 1'd1, 3'd6, 3'd3, 3'd3, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.coef
      9'd192: span_entry = {14'd5398, 3'd2, 1'd0, 1'd0, 1'd1, 3'd6, 3'd4, 3'd4, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.coef
      9'd193: span_entry = {14'd5399, 3'd2, 1'd0, 1'd1, 1'd1, 3'd6, 3'd5, 3'd5, 3'd1, 3'd6, 3'd1, 3'd0, 3'd0};  // S.6.coef
      9'd194: span_entry = {14'd5400, 3'd2, 1'd1, 1'd0, 1'd1, 3'd6, 3'd2, 3'd2, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.coef
      9'd195: span_entry = {14'd5401, 3'd2, 1'd0, 1'd0, 1'd1, 3'd6, 3'd3, 3'd3, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.coef
      9'd196: span_entry = {14'd5402, 3'd2, 1'd0, 1'd0, 1'd1, 3'd6, 3'd4, 3'd4, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.coef
      9'd197: span_entry = {14'd5403, 3'd2, 1'd0, 1'd1, 1'd1, 3'd6, 3'd5, 3'd5, 3'd2, 3'd6, 3'd2, 3'd0, 3'd0};  // S.6.coef
      9'd198: span_entry = {14'd5404, 3'd2, 1'd1, 1'd0, 1'd1, 3'd6, 3'd3, 3'd3, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.coef
      9'd199: span_entry = {14'd5405, 3'd2, 1'd0, 1'd0, 1'd1, 3'd6, 3'd4, 3'd4, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.coef
      9'd200: span_entry = {14'd5406, 3'd2, 1'd0, 1'd1, 1'd1, 3'd6, 3'd5, 3'd5, 3'd3, 3'd6, 3'd3, 3'd0, 3'd0};  // S.6.coef
      9'd201: span_entry = {14'd5407, 3'd2, 1'd1, 1'd0, 1'd1, 3'd6, 3'd4, 3'd4, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.coef
      9'd202: span_entry = {14'd5408, 3'd2, 1'd0, 1'd1, 1'd1, 3'd6, 3'd5, 3'd5, 3'd4, 3'd6, 3'd4, 3'd0, 3'd0};  // S.6.coef
      9'd203: span_entry = {14'd5409, 3'd2, 1'd1, 1'd1, 1'd1, 3'd6, 3'd5, 3'd5, 3'd5, 3'd6, 3'd5, 3'd0, 3'd0};  // S.6.coef
      9'd204: span_entry = {14'd5410, 3'd3, 1'd1, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.square
      9'd205: span_entry = {14'd5411, 3'd3, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.square
      9'd206: span_entry = {14'd5412, 3'd3, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.square
      9'd207: span_entry = {14'd5413, 3'd3, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.square
      9'd208: span_entry = {14'd5414, 3'd3, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.square
      9'd209: span_entry = {14'd5415, 3'd3, 1'd0, 1'd1, 1'd1, 3'd0, 3'd0, 3'd6, 3'd5, 3'd0, 3'd0, 3'd0, 3'd0};  // S.6.square
      9'd210: span_entry = {14'd5436, 3'd4, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd7, 3'd6, 3'd7, 3'd6, 3'd0, 3'd0};  // S.6.scale
      9'd211: span_entry = {14'd5437, 3'd5, 1'd0, 1'd0, 1'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd6, 3'd6, 3'd0, 3'd0};  // S.6.diag
      9'd212: span_entry = {14'd5438, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd0, 3'd6, 3'd0, 3'd0, 3'd0};  // S.6.row
      9'd213: span_entry = {14'd5439, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd1, 3'd6, 3'd1, 3'd0, 3'd0};  // S.6.row
      9'd214: span_entry = {14'd5440, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd2, 3'd6, 3'd2, 3'd0, 3'd0};  // S.6.row
      9'd215: span_entry = {14'd5441, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd3, 3'd6, 3'd3, 3'd0, 3'd0};  // S.6.row
      9'd216: span_entry = {14'd5442, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd4, 3'd6, 3'd4, 3'd0, 3'd0};  // S.6.row
      9'd217: span_entry = {14'd5443, 3'd6, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd6, 3'd5, 3'd6, 3'd5, 3'd0, 3'd0};  // S.6.row
      9'd218: span_entry = {14'd5444, 3'd0, 1'd1, 1'd0, 1'd1, 3'd7, 3'd0, 3'd7, 3'd0, 3'd0, 3'd0, 3'd7, 3'd7};  // S.7.pivot
      9'd219: span_entry = {14'd5445, 3'd0, 1'd0, 1'd0, 1'd1, 3'd7, 3'd1, 3'd7, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.pivot
      9'd220: span_entry = {14'd5446, 3'd0, 1'd0, 1'd0, 1'd1, 3'd7, 3'd2, 3'd7, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.pivot
      9'd221: span_entry = {14'd5447, 3'd0, 1'd0, 1'd0, 1'd1, 3'd7, 3'd3, 3'd7, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.pivot
      9'd222: span_entry = {14'd5448, 3'd0, 1'd0, 1'd0, 1'd1, 3'd7, 3'd4, 3'd7, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.pivot
      9'd223: span_entry = {14'd5449, 3'd0, 1'd0, 1'd0, 1'd1, 3'd7, 3'd5, 3'd7, 3'd5, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.pivot
      9'd224: span_entry = {14'd5450, 3'd0, 1'd0, 1'd1, 1'd1, 3'd7, 3'd6, 3'd7, 3'd6, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.pivot
      9'd225: span_entry = {14'd5454, 3'd2, 1'd1, 1'd0, 1'd1, 3'd7, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd226: span_entry = {14'd5455, 3'd2, 1'd0, 1'd0, 1'd1, 3'd7, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd227: span_entry = {14'd5456, 3'd2, 1'd0, 1'd0, 1'd1, 3'd7, 3'd2, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd228: span_entry = {14'd5457, 3'd2, 1'd0, 1'd0, 1'd1, 3'd7, 3'd3, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd229: span_entry = {14'd5458, 3'd2, 1'd0, 1'd0, 1'd1, 3'd7, 3'd4, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd230: span_entry = {14'd5459, 3'd2, 1'd0, 1'd0, 1'd1, 3'd7, 3'd5, 3'd5, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd231: span_entry = {14'd5460, 3'd2, 1'd0, 1'd1, 1'd1, 3'd7, 3'd6, 3'd6, 3'd0, 3'd7, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd232: span_entry = {14'd5461, 3'd2, 1'd1, 1'd0, 1'd1, 3'd7, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd233: span_entry = {14'd5462, 3'd2, 1'd0, 1'd0, 1'd1, 3'd7, 3'd2, 3'd2, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd234: span_entry = {14'd5463, 3'd2, 1'd0, 1'd0, 1'd1, 3'd7, 3'd3, 3'd3, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd235: span_entry = {14'd5464, 3'd2, 1'd0, 1'd0, 1'd1, 3'd7, 3'd4, 3'd4, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd236: span_entry = {14'd5465, 3'd2, 1'd0, 1'd0, 1'd1, 3'd7, 3'd5, 3'd5, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd237: span_entry = {14'd5466, 3'd2, 1'd0, 1'd1, 1'd1, 3'd7, 3'd6, 3'd6, 3'd1, 3'd7, 3'd1, 3'd0, 3'd0};  // S.7.coef
      9'd238: span_entry = {14'd5467, 3'd2, 1'd1, 1'd0, 1'd1, 3'd7, 3'd2, 3'd2, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd239: span_entry = {14'd5468, 3'd2, 1'd0, 1'd0, 1'd1, 3'd7, 3'd3, 3'd3, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd240: span_entry = {14'd5469, 3'd2, 1'd0, 1'd0, 1'd1, 3'd7, 3'd4, 3'd4, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd241: span_entry = {14'd5470, 3'd2, 1'd0, 1'd0, 1'd1, 3'd7, 3'd5, 3'd5, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd242: span_entry = {14'd5471, 3'd2, 1'd0, 1'd1, 1'd1, 3'd7, 3'd6, 3'd6, 3'd2, 3'd7, 3'd2, 3'd0, 3'd0};  // S.7.coef
      9'd243: span_entry = {14'd5472, 3'd2, 1'd1, 1'd0, 1'd1, 3'd7, 3'd3, 3'd3, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd244: span_entry = {14'd5473, 3'd2, 1'd0, 1'd0, 1'd1, 3'd7, 3'd4, 3'd4, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd245: span_entry = {14'd5474, 3'd2, 1'd0, 1'd0, 1'd1, 3'd7, 3'd5, 3'd5, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd246: span_entry = {14'd5475, 3'd2, 1'd0, 1'd1, 1'd1, 3'd7, 3'd6, 3'd6, 3'd3, 3'd7, 3'd3, 3'd0, 3'd0};  // S.7.coef
      9'd247: span_entry = {14'd5476, 3'd2, 1'd1, 1'd0, 1'd1, 3'd7, 3'd4, 3'd4, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd248: span_entry = {14'd5477, 3'd2, 1'd0, 1'd0, 1'd1, 3'd7, 3'd5, 3'd5, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd249: span_entry = {14'd5478, 3'd2, 1'd0, 1'd1, 1'd1, 3'd7, 3'd6, 3'd6, 3'd4, 3'd7, 3'd4, 3'd0, 3'd0};  // S.7.coef
      9'd250: span_entry = {14'd5479, 3'd2, 1'd1, 1'd0, 1'd1, 3'd7, 3'd5, 3'd5, 3'd5, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.coef
      9'd251: span_entry = {14'd5480, 3'd2, 1'd0, 1'd1, 1'd1, 3'd7, 3'd6, 3'd6, 3'd5, 3'd7, 3'd5, 3'd0, 3'd0};  // S.7.coef
      9'd252: span_entry = {14'd5481, 3'd2, 1'd1, 1'd1, 1'd1, 3'd7, 3'd6, 3'd6, 3'd6, 3'd7, 3'd6, 3'd0, 3'd0};  // S.7.coef
      9'd253: span_entry = {14'd5482, 3'd3, 1'd1, 1'd0, 1'd1, 3'd0, 3'd0, 3'd7, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.square
      9'd254: span_entry = {14'd5483, 3'd3, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd7, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.square
      9'd255: span_entry = {14'd5484, 3'd3, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd7, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.square
      9'd256: span_entry = {14'd5485, 3'd3, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd7, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.square
      9'd257: span_entry = {14'd5486, 3'd3, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd7, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.square
      9'd258: span_entry = {14'd5487, 3'd3, 1'd0, 1'd0, 1'd1, 3'd0, 3'd0, 3'd7, 3'd5, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.square
      9'd259: span_entry = {14'd5488, 3'd3, 1'd0, 1'd1, 1'd1, 3'd0, 3'd0, 3'd7, 3'd6, 3'd0, 3'd0, 3'd0, 3'd0};  // S.7.square
      default: span_entry = {14'h3fff, 30'd0};
    endcase
  endfunction
  // schedule tables end

  // --------------------------------------------------------------------------
  // Pass geometry
  // --------------------------------------------------------------------------

  function automatic logic [6:0] row_count(input logic [4:0] kind, input logic [2:0] parameter_value,
                                           input logic [1:0] variant);
    case (kind)
      KIND_NORM:    row_count = variant == 2'd2 ? 7'd56 : 7'd64;
      KIND_REF:     row_count = 7'd64;
      KIND_QDOT:    row_count = 7'd64 - 7'(parameter_value);
      KIND_QUPD:    row_count = 7'd63 - 7'(parameter_value) + (parameter_value <= 3'd2 ? 7'd1 : 7'd2);
      KIND_VDOT:    row_count = variant[0] ? 7'd56 : 7'd64;
      KIND_FUSED:   row_count = 7'd65 - 7'(parameter_value);
      KIND_LAST:    row_count = variant[0] ? 7'd64 : 7'd57;
      KIND_GRAM:    row_count = 7'd56;
      KIND_WEIGHTS: row_count = 7'd56;
      KIND_CHOL:    row_count = 7'(parameter_value) + 7'd1;
      KIND_TROW:    row_count = 7'(parameter_value);
      KIND_BDIAG:   row_count = 7'd8;
      KIND_BCOL:    row_count = 7'd8 - 7'(parameter_value);
      KIND_SQL:     row_count = 7'd8;
      KIND_KAPPA:   row_count = 7'd8;
      KIND_FLUSH:   row_count = 7'd8;
      KIND_SQD:     row_count = 7'd8;
      default:      row_count = 7'd1;
    endcase
  endfunction

  function automatic logic [6:0] data_rows(input logic [4:0] kind, input logic [2:0] parameter_value,
                                           input logic [1:0] variant);
    case (kind)
      KIND_QUPD:  data_rows = 7'd63 - 7'(parameter_value);
      KIND_FUSED: data_rows = 7'd64 - 7'(parameter_value);
      default:    data_rows = row_count(kind, parameter_value, variant);
    endcase
  endfunction

  function automatic logic [4:0] stride(input logic [4:0] kind, input logic [2:0] parameter_value,
                                        input logic [6:0] step);
    case (kind)
      KIND_REF:     stride = 5'd1;
      KIND_QDOT:    stride = parameter_value <= 3'd2 ? 5'd2 : 5'd1;
      KIND_QUPD:    stride = parameter_value <= 3'd2 ? 5'd3 : 5'd2;
      KIND_FUSED:   stride = 5'd4;
      KIND_GRAM:    stride = parameter_value <= 3'd2 ? 5'd2 : 5'd1;
      KIND_WEIGHTS: stride = 5'd16;
      KIND_CHOL:    stride = parameter_value <= 3'd3 ? 5'd2 : 5'd1;
      KIND_CHOLL:   stride = parameter_value <= 3'd2 ? 5'd2 : 5'd1;
      KIND_TDIAG:   stride = 5'd1;
      KIND_FLUSH:   stride = 5'd1;
      KIND_SQD:     stride = 5'd1;
      KIND_TROW:    stride = parameter_value <= 3'd4 ? 5'd1 : 5'd2;
      KIND_TSCALE:  stride = parameter_value <= 3'd4 ? 5'd1 : 5'd2;
      KIND_BCOL:    stride = parameter_value <= 3'd3 ? 5'd2 : 5'd1;
      KIND_KAPPA:   stride = step <= 7'd3 ? 5'd2 : 5'd1;
      default:      stride = 5'd2;
    endcase
  endfunction

  // Memory row of step j; the build and dot passes of QR take rows 8..63
  // before the first word so that its reflector word is written last.
  function automatic logic [6:0] row_of(input logic [4:0] kind, input logic [2:0] parameter_value,
                                        input logic [1:0] variant, input logic [6:0] step);
    logic [6:0] low;
    low = step - 7'd56;
    case (kind)
      KIND_NORM:    row_of = variant == 2'd2 ? step + 7'd8 : step;
      KIND_REF: begin
        if (step < 7'd56) begin
          row_of = step + 7'd8;
        end else if (low == 7'd7) begin
          row_of = 7'(parameter_value);
        end else if (low < 7'(parameter_value)) begin
          row_of = low;
        end else begin
          row_of = low + 7'd1;
        end
      end
      KIND_QDOT:    row_of = step < 7'd56 ? step + 7'd8 : low + 7'(parameter_value);
      KIND_QUPD:    row_of = step + 7'(parameter_value) + 7'd1;
      KIND_VDOT:    row_of = variant[0] ? step + 7'd8 : step;
      KIND_FUSED:   row_of = step + 7'(parameter_value);
      KIND_LAST:    row_of = variant[0] ? step : step + 7'd7;
      KIND_GRAM:    row_of = step + 7'd8;
      KIND_WEIGHTS: row_of = step + 7'd8;
      default:      row_of = step;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Engine cycle and status
  // --------------------------------------------------------------------------

  logic        running;
  logic [13:0] cycle;
  logic        start_accept;
  logic        prepare;
  logic [13:0] prepare_cycle;
  logic        finishing;

  assign start_accept = start & start_ready;
  assign finishing = running && cycle == LAST_CYCLE;
  assign prepare = start_accept | (running & ~finishing);
  assign prepare_cycle = start_accept ? 14'd0 : cycle + 14'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      cycle <= '0;
      start_ready <= 1'b0;
    end else begin
      running <= prepare;
      cycle <= prepare ? prepare_cycle : 14'd0;
      start_ready <= ~prepare;
    end
  end

  assign busy = running;

  // --------------------------------------------------------------------------
  // Pass and command pointers
  // --------------------------------------------------------------------------

  // Each table is read one entry ahead, at an index held in a register, so
  // that neither an increment nor the issue decision lies before the table.
  // The due cycle (entry cycle minus one) is kept beside the pending entry
  // and compared with the current cycle, which takes the increment of the
  // cycle counter off the issue decision.

  logic [6:0]  pass_index;
  logic [23:0] pass_pending;
  logic [23:0] pass_following;
  logic [23:0] pass_fetched;
  logic [13:0] pass_due;
  logic        pass_now;
  logic        pass_begins;
  logic [8:0]  command_index;
  logic [56:0] command_pending;
  logic [56:0] command_following;
  logic [56:0] command_fetched;
  logic [13:0] command_due;
  logic        command_issue;
  logic [8:0]  span_index;
  logic [43:0] span_pending;
  logic [43:0] span_following;
  logic [43:0] span_fetched;
  logic [13:0] span_due;
  logic        span_issue;

  assign pass_fetched = pass_entry(pass_index);
  assign command_fetched = command_entry(command_index);
  assign pass_now = running && !finishing && cycle == pass_due
                  || start_accept && pass_pending[23:10] == 14'd0;
  assign command_issue = running && !finishing && cycle == command_due
                       || start_accept && command_pending[56:43] == 14'd0;
  assign span_fetched = span_entry(span_index);
  assign span_issue = running && !finishing && cycle == span_due;

  always_ff @(posedge clk) begin
    if (rst || !prepare) begin
      pass_index <= 7'd2;
      pass_pending <= pass_entry(7'd0);
      pass_following <= pass_entry(7'd1);
      pass_due <= 14'(pass_entry(7'd0) >> 10) - 14'd1;
      command_index <= 9'd2;
      command_pending <= command_entry(9'd0);
      command_following <= command_entry(9'd1);
      command_due <= 14'(command_entry(9'd0) >> 43) - 14'd1;
      span_index <= 9'd2;
      span_pending <= span_entry(9'd0);
      span_following <= span_entry(9'd1);
      span_due <= 14'(span_entry(9'd0) >> 30) - 14'd1;
    end else begin
      if (pass_begins) begin
        pass_index <= pass_index + 7'd1;
        pass_pending <= pass_following;
        pass_following <= pass_fetched;
        pass_due <= pass_following[23:10] - 14'd1;
      end
      if (command_issue) begin
        command_index <= command_index + 9'd1;
        command_pending <= command_following;
        command_following <= command_fetched;
        command_due <= command_following[56:43] - 14'd1;
      end
      if (span_issue) begin
        span_index <= span_index + 9'd1;
        span_pending <= span_following;
        span_following <= span_fetched;
        span_due <= span_following[43:30] - 14'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Front stage: the row and position of the next cycle
  // --------------------------------------------------------------------------
  // The row and the end flags of the next cycle are chosen from candidates
  // formed in parallel from registers (new pass, next row, next position,
  // hold), so that no pass-geometry decode follows the pass-start compare.

  logic       front_valid;
  logic [4:0] front_kind;
  logic [2:0] front_parameter;
  logic [1:0] front_variant;
  logic [6:0] front_step;
  logic [4:0] front_position;
  logic       front_row_end;
  logic       front_pass_end;
  logic [6:0] front_row;
  logic [6:0] front_data_rows;

  logic       next_valid;
  logic [4:0] next_kind;
  logic [2:0] next_parameter;
  logic [1:0] next_variant;
  logic [6:0] next_step;
  logic [4:0] next_position;
  logic       next_row_end;
  logic       next_pass_end;
  logic [6:0] next_row;
  logic [6:0] next_data_rows;
  logic       next_data;
  logic       next_first_position;
  logic       advance;
  logic       advance_row;
  logic       advance_position;

  // candidates
  logic [4:0] pending_kind;
  logic [2:0] pending_parameter;
  logic [1:0] pending_variant;
  logic [6:0] pending_row;
  logic [6:0] pending_data_rows;
  logic       pending_row_end;
  logic       pending_pass_end;
  logic [6:0] front_following_step;
  logic [6:0] front_following_row;
  logic       front_following_row_end;
  logic       front_following_pass_end;
  logic [4:0] front_following_position;
  logic       front_following_position_end;
  logic       front_last_step;
  logic       front_data;
  logic       front_following_data;

  assign pending_kind = pass_pending[9:5];
  assign pending_parameter = pass_pending[4:2];
  assign pending_variant = pass_pending[1:0];
  assign pending_row = row_of(pending_kind, pending_parameter, pending_variant, 7'd0);
  assign pending_data_rows = data_rows(pending_kind, pending_parameter, pending_variant);
  assign pending_row_end = stride(pending_kind, pending_parameter, 7'd0) == 5'd1;
  assign pending_pass_end = pending_row_end && row_count(pending_kind, pending_parameter, pending_variant) == 7'd1;

  assign front_following_step = front_step + 7'd1;
  assign front_following_row = row_of(front_kind, front_parameter, front_variant, front_following_step);
  assign front_last_step = front_step == row_count(front_kind, front_parameter, front_variant) - 7'd1;
  assign front_following_row_end = stride(front_kind, front_parameter, front_following_step) == 5'd1;
  assign front_following_pass_end = front_following_row_end
                                  && front_following_step == row_count(front_kind, front_parameter, front_variant) - 7'd1;
  assign front_following_position = front_position + 5'd1;
  assign front_following_position_end = front_following_position
                                      == stride(front_kind, front_parameter, front_step) - 5'd1;
  assign front_data = front_step < front_data_rows;
  assign front_following_data = front_following_step < front_data_rows;

  assign pass_begins = (!front_valid || front_pass_end) && pass_now;
  assign advance = !pass_begins && prepare && front_valid && !front_pass_end;
  assign advance_row = advance && front_row_end;
  assign advance_position = advance && !front_row_end;

  always_comb begin
    next_valid = advance;
    next_kind = front_kind;
    next_parameter = front_parameter;
    next_variant = front_variant;
    next_step = front_step;
    next_position = front_position;
    next_row_end = front_row_end;
    next_pass_end = front_pass_end;
    next_row = front_row;
    next_data_rows = front_data_rows;
    next_data = advance && front_data;
    next_first_position = front_position == 5'd0;
    if (pass_begins) begin
      next_valid = 1'b1;
      next_kind = pending_kind;
      next_parameter = pending_parameter;
      next_variant = pending_variant;
      next_step = '0;
      next_position = '0;
      next_row_end = pending_row_end;
      next_pass_end = pending_pass_end;
      next_row = pending_row;
      next_data_rows = pending_data_rows;
      next_data = pending_data_rows != 7'd0;
      next_first_position = 1'b1;
    end else if (advance_row) begin
      next_step = front_following_step;
      next_position = '0;
      next_row_end = front_following_row_end;
      next_pass_end = front_following_pass_end;
      next_row = front_following_row;
      next_data = front_following_data;
      next_first_position = 1'b1;
    end else if (advance_position) begin
      next_position = front_following_position;
      next_row_end = front_following_position_end;
      next_pass_end = front_following_position_end && front_last_step;
      next_first_position = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= 1'b0;
      front_kind <= '0;
      front_parameter <= '0;
      front_variant <= '0;
      front_step <= '0;
      front_position <= '0;
      front_row_end <= 1'b0;
      front_pass_end <= 1'b0;
      front_row <= '0;
      front_data_rows <= '0;
    end else begin
      front_valid <= next_valid;
      front_kind <= next_kind;
      front_parameter <= next_parameter;
      front_variant <= next_variant;
      front_step <= next_step;
      front_position <= next_position;
      front_row_end <= next_row_end;
      front_pass_end <= next_pass_end;
      front_row <= next_row;
      front_data_rows <= next_data_rows;
    end
  end

  // --------------------------------------------------------------------------
  // Memory reads and the write pipe
  // --------------------------------------------------------------------------
  // A write of a row is queued when the row's first read is requested and
  // leaves the pipe after the pass's write delay, with the capture of the
  // write register one cycle earlier.

  localparam int WRITE_DEPTH = 10;

  logic [4:0] read_request;
  logic [4:0][5:0] read_address;
  logic       write_queue;
  logic [2:0] write_memory;
  logic [5:0] write_row;
  logic [7:0] write_keep;
  logic [4:0] write_delay;
  logic       zero_words;

  logic [5:0] row_word;
  logic [2:0] previous_word;
  logic [2:0] k;
  logic [2:0] front_reflector_next;
  logic [2:0] front_reflector_previous;

  assign row_word = 6'(next_row[5:3]);
  assign k = next_parameter;
  assign front_reflector_next = front_parameter + 3'd1;
  assign front_reflector_previous = front_parameter - 3'd1;

  always_comb begin
    read_request = '0;
    read_address = '0;
    write_queue = 1'b0;
    write_memory = MEMORY_CBUF;
    write_row = next_row[5:0];
    write_keep = 8'hff;
    write_delay = 5'd9;
    zero_words = 1'b0;
    previous_word = '0;
    if (next_data && next_first_position) begin
      case (next_kind)
        KIND_NORM: begin
          read_request[next_variant == 2'd0 ? MEMORY_CBUF : next_variant == 2'd1 ? MEMORY_HBUF : MEMORY_PBUF] = 1'b1;
          read_address[next_variant == 2'd0 ? MEMORY_CBUF : next_variant == 2'd1 ? MEMORY_HBUF : MEMORY_PBUF]
            = next_row[5:0];
        end
        KIND_REF: begin
          read_request[MEMORY_CBUF] = 1'b1;
          read_address[MEMORY_CBUF] = next_row[5:0];
          write_queue = next_row[2:0] == 3'd7 && next_row >= 7'd8 || next_step == 7'd63;
          write_memory = MEMORY_VBUF;
          write_row = {k, next_row[5:3]};
          write_delay = 5'd8;
        end
        KIND_QDOT, KIND_QUPD: begin
          read_request[MEMORY_CBUF] = 1'b1;
          read_address[MEMORY_CBUF] = next_row[5:0];
          read_request[MEMORY_VBUF] = 1'b1;
          read_address[MEMORY_VBUF] = {k, next_row[5:3]};
          if (next_kind == KIND_QUPD) begin
            write_queue = 1'b1;
            write_keep = 8'hfe << k;
            write_delay = k <= 3'd2 ? 5'd10 : 5'd9;
          end
        end
        KIND_VDOT: begin
          read_request[next_variant[0] ? MEMORY_UBUF : MEMORY_HBUF] = 1'b1;
          read_address[next_variant[0] ? MEMORY_UBUF : MEMORY_HBUF] = next_row[5:0];
          read_request[MEMORY_VBUF] = 1'b1;
          read_address[MEMORY_VBUF] = next_variant[0] ? {3'd7, next_row[5:3]} : row_word;
        end
        KIND_FUSED, KIND_LAST: begin
          if (next_variant[0]) begin
            read_request[MEMORY_UBUF] = 1'b1;
            read_address[MEMORY_UBUF] = next_row[5:0];
            write_memory = MEMORY_UBUF;
          end else if (next_kind == KIND_FUSED && k == 3'd0) begin
            read_request[MEMORY_HBUF] = 1'b1;
            read_address[MEMORY_HBUF] = next_row[5:0];
            write_memory = MEMORY_PBUF;
          end else begin
            read_request[MEMORY_PBUF] = 1'b1;
            read_address[MEMORY_PBUF] = next_row[5:0];
            write_memory = MEMORY_PBUF;
          end
          read_request[MEMORY_VBUF] = 1'b1;
          read_address[MEMORY_VBUF] = {k, next_row[5:3]};
          write_queue = !(next_kind == KIND_LAST && next_variant[0]);
        end
        KIND_GRAM: begin
          read_request[MEMORY_PBUF] = 1'b1;
          read_address[MEMORY_PBUF] = next_row[5:0];
        end
        KIND_WEIGHTS: begin
          read_request[MEMORY_PBUF] = 1'b1;
          read_address[MEMORY_PBUF] = next_row[5:0];
        end
        default: begin
        end
      endcase
    end

    // second reflector word of a fused pass, for the dots of the row before
    // position 2 follows position 1 of the same row, so the front registers
    // give the row directly
    if (advance_position && front_data && front_kind == KIND_FUSED && front_position == 5'd1) begin
      if (front_variant[0]) begin
        previous_word = 3'((front_row - 7'd1 < 7'(front_reflector_previous) ? 7'(front_reflector_previous)
                           : front_row - 7'd1) >> 3);
        read_address[MEMORY_VBUF] = {front_reflector_previous, previous_word};
      end else begin
        previous_word = front_row == 7'd0 ? 3'd0 : 3'((front_row - 7'd1) >> 3);
        read_address[MEMORY_VBUF] = {front_reflector_next, previous_word};
      end
      read_request[MEMORY_VBUF] = 1'b1;
    end

    // a weights row is written 23 cycles after its read, queued late in the
    // row to keep the write pipe short
    if (advance_position && front_data && front_kind == KIND_WEIGHTS && front_position == 5'd12) begin
      write_queue = 1'b1;
      write_memory = MEMORY_UBUF;
      write_delay = 5'd10;
    end

    zero_words = next_valid && next_kind == KIND_KAPPA && next_step == 7'd0 && next_first_position;
  end

  logic [WRITE_DEPTH-1:0]       pipe_valid;
  logic [WRITE_DEPTH-1:0][2:0]  pipe_memory;
  logic [WRITE_DEPTH-1:0][5:0]  pipe_row;
  logic [WRITE_DEPTH-1:0][7:0]  pipe_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
      pipe_memory <= '0;
      pipe_row <= '0;
      pipe_keep <= '0;
    end else begin
      for (int index = 0; index < WRITE_DEPTH; index++) begin
        if (index == WRITE_DEPTH - 1) begin
          pipe_valid[index] <= 1'b0;
        end else begin
          pipe_valid[index] <= pipe_valid[index + 1];
          pipe_memory[index] <= pipe_memory[index + 1];
          pipe_row[index] <= pipe_row[index + 1];
          pipe_keep[index] <= pipe_keep[index + 1];
        end
        if (write_queue && 32'(write_delay) - 1 == index) begin
          pipe_valid[index] <= 1'b1;
          pipe_memory[index] <= write_memory;
          pipe_row[index] <= write_row;
          pipe_keep[index] <= write_keep;
        end
        if (zero_words && index < 8) begin
          pipe_valid[index] <= 1'b1;
          pipe_memory[index] <= MEMORY_UBUF;
          pipe_row[index] <= 6'(index);
          pipe_keep[index] <= '0;
        end
      end
    end
  end

  // request registers
  logic [4:0] write_now;

  always_comb begin
    write_now = '0;
    write_now[pipe_memory[0]] = pipe_valid[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      {cbuf_request, hbuf_request, vbuf_request, pbuf_request, ubuf_request} <= '0;
      {cbuf_write, hbuf_write, vbuf_write, pbuf_write, ubuf_write} <= '0;
      {cbuf_address, hbuf_address, vbuf_address, pbuf_address, ubuf_address} <= '0;
      write_capture <= 1'b0;
      write_mask <= '0;
    end else begin
      cbuf_request <= read_request[MEMORY_CBUF] | write_now[MEMORY_CBUF];
      hbuf_request <= read_request[MEMORY_HBUF] | write_now[MEMORY_HBUF];
      vbuf_request <= read_request[MEMORY_VBUF] | write_now[MEMORY_VBUF];
      pbuf_request <= read_request[MEMORY_PBUF] | write_now[MEMORY_PBUF];
      ubuf_request <= read_request[MEMORY_UBUF] | write_now[MEMORY_UBUF];
      cbuf_write <= write_now[MEMORY_CBUF];
      hbuf_write <= write_now[MEMORY_HBUF];
      vbuf_write <= write_now[MEMORY_VBUF];
      pbuf_write <= write_now[MEMORY_PBUF];
      ubuf_write <= write_now[MEMORY_UBUF];
      cbuf_address <= write_now[MEMORY_CBUF] ? pipe_row[0] : read_address[MEMORY_CBUF];
      hbuf_address <= write_now[MEMORY_HBUF] ? pipe_row[0] : read_address[MEMORY_HBUF];
      vbuf_address <= write_now[MEMORY_VBUF] ? pipe_row[0] : read_address[MEMORY_VBUF];
      pbuf_address <= write_now[MEMORY_PBUF] ? pipe_row[0] : read_address[MEMORY_PBUF];
      ubuf_address <= write_now[MEMORY_UBUF] ? pipe_row[0] : read_address[MEMORY_UBUF];
      write_capture <= pipe_valid[1] || zero_words;
      write_mask <= zero_words ? 8'h00 : pipe_keep[1];
    end
  end

  // --------------------------------------------------------------------------
  // Token delay to the operand cycle
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic [4:0] kind;
    logic [2:0] parameter_value;
    logic [1:0] variant;
    logic [6:0] step;
    logic [4:0] position;
    logic [6:0] row;
    logic [6:0] data_rows;
  } token_t;

  token_t token_front;
  token_t token_middle;
  token_t token_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_front <= '0;
      token_middle <= '0;
      token_late <= '0;
    end else begin
      token_front <= '{next_valid, next_kind, next_parameter, next_variant, next_step, next_position,
                       next_row, next_data_rows};
      token_middle <= token_front;
      token_late <= token_middle;
    end
  end

  // --------------------------------------------------------------------------
  // Op decode, registered into the operand cycle
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [LANES-1:0]     enable;
    logic [SLOT_BITS-1:0] slot;
    logic [SLOT_BITS-1:0] accumulator;
    logic [1:0]           a_source;
    logic                 a_conjugate;
    logic [2:0]           b_source;
    logic                 b_conjugate;
    logic [2:0]           word_source;
    logic                 word_broadcast;
    logic [2:0]           word_element;
    logic [1:0]           base;
    logic                 addend_source;
    logic                 addend_conjugate;
    logic [4:0]           addend_shift;
    logic                 addend_from_bus;
    logic                 negate;
    logic                 accumulate;
    logic                 writeback;
    logic [6:0]           shift;
    logic                 shift_from_bus;
    logic [1:0]           destination;
    logic [2:0]           gram_index;
    logic                 gram_orientation;
    logic                 gram_hermitian;
    logic [2:0]           write_index;
    logic                 write_orientation;
    logic                 element_load;
    logic [2:0]           element_source;
    logic [2:0]           element_index;
    logic [2:0]           element_column;
    logic                 element_conjugate;
    logic                 beat;
    logic                 beat_last;
  } op_t;

  op_t op;

  // lanes whose element l + LANES s lies above a bound
  function automatic logic [LANES-1:0] lanes_above(input logic [SLOT_BITS-1:0] slot, input logic [3:0] bound);
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_above[lane] = 4'(lane + LANES * int'(slot)) > bound;
    end
  endfunction

  function automatic logic [LANES-1:0] lanes_from(input logic [SLOT_BITS-1:0] slot, input logic [3:0] bound);
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_from[lane] = 4'(lane + LANES * int'(slot)) >= bound;
    end
  endfunction

  function automatic logic [LANES-1:0] lanes_below(input logic [SLOT_BITS-1:0] slot, input logic [3:0] bound);
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_below[lane] = 4'(lane + LANES * int'(slot)) < bound;
    end
  endfunction

  logic [2:0]           t_k;
  logic [6:0]           t_step;
  logic [4:0]           t_position;
  logic [5:0]           t_row;
  logic [2:0]           t_previous_element;
  logic                 t_first;
  logic                 t_last;
  logic                 t_data;
  logic [SLOT_BITS-1:0] t_slot;
  logic [2:0]           t_element;
  logic [2:0]           t_column;
  logic [1:0]           t_square_lane;
  logic [6:0]           t_delay;

  assign t_k = token_late.parameter_value;
  assign t_step = token_late.step;
  assign t_position = token_late.position;
  assign t_row = token_late.row[5:0];
  assign t_previous_element = t_row[2:0] - 3'd1;
  assign t_first = t_step == 7'd0;
  assign t_last = t_step == token_late.data_rows - 7'd1;
  assign t_data = t_step < token_late.data_rows;
  assign t_element = t_row[2:0];
  assign t_column = 3'(t_k) + 3'd1;
  assign t_delay = t_k <= 3'd2 ? 7'd1 : 7'd2;

  always_comb begin
    op = '0;
    t_slot = SLOT_BITS'(t_position);
    t_square_lane = '0;
    if (token_late.valid) begin
      case (token_late.kind)

        // column norms
        KIND_NORM: begin
          op.enable = '1;
          op.slot = t_slot;
          op.accumulator = t_slot;
          op.a_source = A_SQUARE;
          op.b_source = B_WORD;
          op.word_source = token_late.variant == 2'd0 ? MEMORY_CBUF
                         : token_late.variant == 2'd1 ? MEMORY_HBUF : MEMORY_PBUF;
          op.base = t_first ? BASE_ZERO : BASE_ACCUMULATOR;
          op.accumulate = 1'b1;
        end

        // Householder vector: one element a row, element k of the row broadcast
        KIND_REF: begin
          op.slot = SLOT_BITS'(t_element / 3'(LANES));
          op.enable = op.enable | (LANES'(1) << (2'(t_element % 3'(LANES))));
          op.word_source = MEMORY_CBUF;
          op.word_broadcast = 1'b1;
          op.word_element = t_k;
          op.base = BASE_ZERO;
          op.writeback = 1'b1;
          op.destination = DESTINATION_OUTPUT;
          if (t_row > 6'(t_k)) begin
            op.a_source = A_SCALAR;
            op.b_source = B_WORD;
            op.shift = -7'sd14;
            op.shift_from_bus = 1'b1;
          end else if (t_row == 6'(t_k)) begin
            op.a_source = A_SCALAR;
            op.b_source = B_WORD_OR_ONE;
            op.shift = -7'sd14;
            op.shift_from_bus = 1'b1;
          end
        end

        // dots of the reflector with the columns right of it
        KIND_QDOT: begin
          t_slot = t_k <= 3'd2 ? SLOT_BITS'(t_position) : SLOT_BITS'(1);
          op.enable = lanes_above(t_slot, 4'(t_k));
          op.slot = t_slot;
          op.accumulator = t_slot;
          op.element_load = 1'b1;
          op.element_source = MEMORY_VBUF;
          op.element_index = t_element;
          op.element_conjugate = 1'b1;
          op.a_source = A_ELEMENT;
          op.b_source = B_WORD;
          op.word_source = MEMORY_CBUF;
          op.base = t_first ? BASE_ZERO : BASE_ACCUMULATOR;
          op.accumulate = 1'b1;
          op.writeback = t_last;
          op.shift = 7'd13;
          op.shift_from_bus = t_k == 3'd0;
          op.destination = DESTINATION_KEPT;
        end

        // update of the columns right of the reflector, and the next norm
        KIND_QUPD: begin
          if (t_k <= 3'd2 ? t_position <= 5'd1 : t_position == 5'd0) begin
            if (t_data) begin
              t_slot = t_k <= 3'd2 ? SLOT_BITS'(t_position) : SLOT_BITS'(1);
              op.enable = lanes_above(t_slot, 4'(t_k));
              op.slot = t_slot;
              op.element_load = 1'b1;
              op.element_source = MEMORY_VBUF;
              op.element_index = t_element;
              op.a_source = A_ELEMENT;
              op.b_source = B_KEPT;
              op.word_source = MEMORY_CBUF;
              op.base = BASE_ADDEND;
              op.addend_shift = 5'd14;
              op.addend_from_bus = t_k == 3'd0;
              op.negate = 1'b1;
              op.writeback = 1'b1;
              op.shift = 7'd14;
              op.destination = DESTINATION_OUTPUT;
            end
          end else if (t_step >= t_delay) begin
            t_square_lane = 2'(t_column % 3'(LANES));
            op.enable = op.enable | (LANES'(1) << (t_square_lane));
            op.slot = SLOT_BITS'(t_column / 3'(LANES));
            op.accumulator = '0;
            op.a_source = A_SQUARE;
            op.b_source = B_OUTPUT;
            op.base = t_step == t_delay ? BASE_ZERO : BASE_ACCUMULATOR;
            op.accumulate = 1'b1;
          end
        end

        // dots of the first (projection) or last (map-back) reflector
        KIND_VDOT: begin
          op.enable = '1;
          op.slot = t_slot;
          op.accumulator = t_slot;
          op.element_load = 1'b1;
          op.element_source = MEMORY_VBUF;
          op.element_index = t_element;
          op.element_conjugate = 1'b1;
          op.a_source = A_ELEMENT;
          op.b_source = B_WORD;
          op.b_conjugate = ~token_late.variant[0];
          op.word_source = token_late.variant[0] ? MEMORY_UBUF : MEMORY_HBUF;
          op.base = t_first ? BASE_ZERO : BASE_ACCUMULATOR;
          op.accumulate = 1'b1;
          op.writeback = t_last;
          op.shift = 7'd13;
          op.shift_from_bus = ~token_late.variant[0];
          op.destination = DESTINATION_KEPT;
        end

        // update by one reflector and dots with the next, one row behind
        KIND_FUSED, KIND_LAST: begin
          if (t_position <= 5'd1) begin
            if (t_data) begin
              op.enable = '1;
              op.slot = t_slot;
              op.element_load = 1'b1;
              op.element_source = MEMORY_VBUF;
              op.element_index = t_element;
              op.a_source = A_ELEMENT;
              op.b_source = B_KEPT;
              op.word_source = token_late.variant[0] ? MEMORY_UBUF
                             : token_late.kind == KIND_FUSED && t_k == 3'd0 ? MEMORY_HBUF : MEMORY_PBUF;
              op.base = BASE_ADDEND;
              op.addend_conjugate = token_late.kind == KIND_FUSED && !token_late.variant[0] && t_k == 3'd0;
              op.addend_shift = 5'd14;
              op.addend_from_bus = op.addend_conjugate;
              op.negate = 1'b1;
              op.writeback = 1'b1;
              op.shift = 7'd14;
              op.destination = DESTINATION_OUTPUT;
              op.beat = token_late.kind == KIND_LAST && token_late.variant[0];
              op.beat_last = t_last && t_position == 5'd1;
            end
          end else if (t_step >= 7'd1) begin
            t_slot = SLOT_BITS'(t_position - 5'd2);
            op.enable = '1;
            op.slot = t_slot;
            op.accumulator = t_slot;
            op.element_load = 1'b1;
            op.element_source = MEMORY_VBUF;
            op.element_index = t_previous_element;
            op.element_conjugate = 1'b1;
            op.a_source = A_ELEMENT;
            op.b_source = B_OUTPUT;
            op.base = t_step == 7'd1 ? BASE_ZERO : BASE_ACCUMULATOR;
            op.accumulate = 1'b1;
            op.writeback = t_step == token_late.data_rows;
            op.shift = 7'd13;
            op.destination = DESTINATION_KEPT;
          end
        end

        // Gram matrix, column u
        KIND_GRAM: begin
          t_slot = t_k <= 3'd2 ? SLOT_BITS'(t_position) : SLOT_BITS'(1);
          op.enable = lanes_above(t_slot, 4'(t_k));
          op.slot = t_slot;
          op.accumulator = t_slot;
          op.element_load = 1'b1;
          op.element_source = MEMORY_PBUF;
          op.element_index = t_k;
          op.a_source = A_ELEMENT;
          op.b_source = B_WORD;
          op.b_conjugate = 1'b1;
          op.word_source = MEMORY_PBUF;
          op.base = t_first ? BASE_ZERO : BASE_ACCUMULATOR;
          op.accumulate = 1'b1;
          op.writeback = t_last;
          op.shift_from_bus = 1'b1;
          op.destination = DESTINATION_GRAM;
          op.write_index = t_k;
          op.write_orientation = GRAM_ROW;
        end

        // Gram diagonal from the accumulators, one entry a cycle
        KIND_FLUSH: begin
          t_slot = SLOT_BITS'(t_step[2:0] / 3'(LANES));
          op.enable = op.enable | (LANES'(1) << (2'(t_step[2:0] % 3'(LANES))));
          op.slot = t_slot;
          op.accumulator = t_slot;
          op.base = BASE_ACCUMULATOR;
          op.writeback = 1'b1;
          op.shift_from_bus = 1'b1;
          op.destination = DESTINATION_GRAM;
          op.write_index = 3'(t_step);
          op.write_orientation = GRAM_ROW;
        end

        // Cholesky column j: addend, then the products of earlier columns
        KIND_CHOL: begin
          t_slot = t_k <= 3'd3 ? SLOT_BITS'(t_position) : SLOT_BITS'(1);
          op.enable = lanes_from(t_slot, 4'(t_k));
          op.slot = t_slot;
          op.accumulator = t_slot;
          op.b_source = t_first ? B_ZERO : B_GRAM;
          op.a_source = t_first ? A_ZERO : A_ELEMENT;
          op.element_load = !t_first;
          op.element_source = SOURCE_GRAM;
          op.element_index = t_k;
          op.element_column = 3'(t_step - 7'd1);
          op.element_conjugate = 1'b1;
          op.gram_index = t_first ? t_k : 3'(t_step - 7'd1);
          op.gram_orientation = GRAM_ROW;
          op.base = t_first ? BASE_ADDEND : BASE_ACCUMULATOR;
          op.addend_source = 1'b1;
          op.addend_shift = 5'd16;
          op.negate = !t_first;
          op.accumulate = 1'b1;
          op.writeback = t_last;
          op.shift = 7'd16;
          op.destination = DESTINATION_KEPT;
        end

        // Cholesky column j scaled by r_j
        KIND_CHOLL: begin
          t_slot = t_k <= 3'd2 ? SLOT_BITS'(t_position) : SLOT_BITS'(1);
          op.enable = lanes_above(t_slot, 4'(t_k));
          op.slot = t_slot;
          op.a_source = A_SCALAR;
          op.b_source = B_KEPT;
          op.writeback = 1'b1;
          op.shift = -7'sd8;
          op.shift_from_bus = 1'b1;
          op.destination = DESTINATION_GRAM;
          op.write_index = t_k;
          op.write_orientation = GRAM_ROW;
        end

        // diagonal of T
        KIND_TDIAG: begin
          op.enable = op.enable | (LANES'(1) << (2'(t_k % 3'(LANES))));
          op.slot = SLOT_BITS'(t_k / 3'(LANES));
          op.a_source = A_SCALAR;
          op.b_source = B_ONE;
          op.writeback = 1'b1;
          op.shift_from_bus = 1'b1;
          op.destination = DESTINATION_GRAM;
          op.write_index = t_k;
          op.write_orientation = GRAM_ROW;
        end

        // row i of T: sums over k, then scaled by -r_i
        KIND_TROW, KIND_TSCALE: begin
          op.enable = lanes_below(t_slot, 4'(t_k));
          op.slot = t_slot;
          op.accumulator = t_slot;
          if (token_late.kind == KIND_TROW) begin
            op.element_load = 1'b1;
            op.element_source = SOURCE_GRAM;
            op.element_index = t_k;
            op.element_column = 3'(t_step);
            op.a_source = A_ELEMENT;
            op.b_source = B_GRAM;
            op.gram_index = 3'(t_step);
            op.gram_orientation = GRAM_COLUMN;
            op.base = t_first ? BASE_ZERO : BASE_ACCUMULATOR;
            op.accumulate = 1'b1;
            op.writeback = t_last;
            op.shift = -7'sd6;
            op.shift_from_bus = 1'b1;
            op.destination = DESTINATION_KEPT;
          end else begin
            op.a_source = A_SCALAR;
            op.b_source = B_KEPT;
            op.negate = 1'b1;
            op.writeback = 1'b1;
            op.shift = 7'd14;
            op.destination = DESTINATION_GRAM;
            op.write_index = t_k;
            op.write_orientation = GRAM_COLUMN;
          end
        end

        // sums of squares: B diagonal and lower triangle of B
        KIND_BDIAG, KIND_SQL: begin
          op.enable = '1;
          op.slot = t_slot;
          op.accumulator = t_slot;
          op.a_source = A_SQUARE;
          op.b_source = B_GRAM;
          op.gram_index = 3'(t_step);
          op.gram_orientation = token_late.kind == KIND_BDIAG ? GRAM_COLUMN : GRAM_ROW;
          op.base = t_first ? BASE_ZERO : BASE_ACCUMULATOR;
          op.accumulate = 1'b1;
        end

        // squares of the diagonal of B, one entry a cycle
        KIND_SQD: begin
          t_slot = SLOT_BITS'(t_step[2:0] / 3'(LANES));
          op.enable = op.enable | (LANES'(1) << (2'(t_step[2:0] % 3'(LANES))));
          op.slot = t_slot;
          op.accumulator = t_slot;
          op.a_source = A_SQUARE;
          op.b_source = B_GRAM;
          op.gram_index = 3'(t_step);
          op.gram_orientation = GRAM_ROW;
          op.base = BASE_ZERO;
          op.accumulate = 1'b1;
        end

        // column u of B
        KIND_BCOL: begin
          t_slot = t_k <= 3'd3 ? SLOT_BITS'(t_position) : SLOT_BITS'(1);
          op.enable = lanes_from(t_slot, 4'(t_k));
          op.slot = t_slot;
          op.accumulator = t_slot;
          op.element_load = 1'b1;
          op.element_source = SOURCE_GRAM;
          op.element_index = 3'(t_step) + t_k;
          op.element_column = t_k;
          op.a_source = A_ELEMENT;
          op.b_source = B_GRAM;
          op.b_conjugate = 1'b1;
          op.gram_index = 3'(t_step) + t_k;
          op.gram_orientation = GRAM_COLUMN;
          op.base = t_first ? BASE_ZERO : BASE_ACCUMULATOR;
          op.accumulate = 1'b1;
          op.writeback = t_last;
          op.shift_from_bus = 1'b1;
          op.destination = DESTINATION_GRAM;
          op.write_index = t_k;
          op.write_orientation = GRAM_ROW;
        end

        // B scaled by kappa, column u per step
        KIND_KAPPA: begin
          t_slot = t_step <= 7'd3 ? SLOT_BITS'(t_position) : SLOT_BITS'(1);
          op.enable = lanes_from(t_slot, 4'(t_step));
          op.slot = t_slot;
          op.a_source = A_SCALAR;
          op.b_source = B_GRAM;
          op.gram_index = 3'(t_step);
          op.gram_orientation = GRAM_ROW;
          op.writeback = 1'b1;
          op.shift_from_bus = 1'b1;
          op.destination = DESTINATION_GRAM;
          op.write_index = 3'(t_step);
          op.write_orientation = GRAM_ROW;
        end

        // weights: P row times B', user u every two cycles
        KIND_WEIGHTS: begin
          op.enable = '1;
          op.slot = SLOT_BITS'(t_position[0]);
          op.accumulator = SLOT_BITS'(t_position[0]);
          op.element_load = 1'b1;
          op.element_source = MEMORY_PBUF;
          op.element_index = t_position[3:1];
          op.a_source = A_ELEMENT;
          op.b_source = B_GRAM;
          op.gram_index = t_position[3:1];
          op.gram_orientation = GRAM_COLUMN;
          op.gram_hermitian = 1'b1;
          op.base = t_position[3:1] == 3'd0 ? BASE_ZERO : BASE_ACCUMULATOR;
          op.accumulate = 1'b1;
          op.writeback = t_position[3:1] == 3'd7;
          op.shift_from_bus = 1'b1;
          op.destination = DESTINATION_OUTPUT;
        end

        default: begin
        end
      endcase
    end
  end

  // operand-cycle registers
  op_t op_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_now <= '0;
    end else begin
      op_now <= op;
    end
  end

  assign op_enable = op_now.enable;
  assign op_slot = op_now.slot;
  assign op_accumulator = op_now.accumulator;
  assign op_a_source = op_now.a_source;
  assign op_a_conjugate = op_now.a_conjugate;
  assign op_b_source = op_now.b_source;
  assign op_b_conjugate = op_now.b_conjugate;
  assign op_word_source = op_now.word_source;
  assign op_word_broadcast = op_now.word_broadcast;
  assign op_word_element = op_now.word_element;
  assign op_base = op_now.base;
  assign op_addend_source = op_now.addend_source;
  assign op_addend_conjugate = op_now.addend_conjugate;
  assign op_addend_shift = op_now.addend_shift;
  assign op_addend_from_bus = op_now.addend_from_bus;
  assign op_negate = op_now.negate;
  assign op_accumulate = op_now.accumulate;
  assign op_writeback = op_now.writeback;
  assign op_shift = op_now.shift;
  assign op_shift_from_bus = op_now.shift_from_bus;
  assign op_destination = op_now.destination;
  assign op_gram_index = op_now.gram_index;
  assign op_gram_orientation = op_now.gram_orientation;
  assign op_gram_hermitian = op_now.gram_hermitian;
  assign element_load = op_now.element_load;
  assign element_source = op_now.element_source;
  assign element_index = op_now.element_index;
  assign element_column = op_now.element_column;
  assign element_conjugate = op_now.element_conjugate;

  // --------------------------------------------------------------------------
  // Gram write index and weight beats, aligned with the lanes' stages
  // --------------------------------------------------------------------------
  // The Gram write index belongs to stage 3 (operand cycle + 3) and a weight
  // beat to the cycle after it, when the O registers hold the result.

  logic [2:0][2:0]           index_delay;
  logic [2:0]                orientation_delay;
  logic [3:0]                beat_delay;
  logic [3:0]                last_delay;
  logic [3:0][SLOT_BITS-1:0] slot_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_delay <= '0;
      orientation_delay <= '0;
      beat_delay <= '0;
      last_delay <= '0;
      slot_delay <= '0;
    end else begin
      index_delay <= {index_delay[1:0], op_now.write_index};
      orientation_delay <= {orientation_delay[1:0], op_now.write_orientation};
      beat_delay <= {beat_delay[2:0], op_now.beat};
      last_delay <= {last_delay[2:0], op_now.beat_last};
      slot_delay <= {slot_delay[2:0], op_now.slot};
    end
  end

  assign gram_write_index = index_delay[2];
  assign gram_write_orientation = orientation_delay[2];
  assign beat_valid = beat_delay[3];
  assign beat_last = last_delay[3];
  assign beat_slot = slot_delay[3];

  // --------------------------------------------------------------------------
  // Scalar commands
  // --------------------------------------------------------------------------
  // Operand and source selects leave one-hot, decoded from the pending entry,
  // and reset to register 0.

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      command_operation <= '0;
      command_destination <= '0;
      command_first <= FLOATS'(1);
      command_second <= FLOATS'(1);
      command_third <= FLOATS'(1);
      command_source <= SOURCES'(1);
      command_immediate <= '0;
      command_flags <= '0;
    end else begin
      command_valid <= command_issue;
      command_operation <= command_pending[42:39];
      command_destination <= command_pending[38:34];
      command_first <= FLOATS'(1) << command_pending[33:29];
      command_second <= FLOATS'(1) << command_pending[28:24];
      command_third <= FLOATS'(1) << command_pending[23:19];
      command_source <= SOURCES'(1) << command_pending[14 +: $clog2(SOURCES)];
      command_immediate <= command_pending[13:4];
      command_flags <= command_pending[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Span unit ops
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      span_enable <= 1'b0;
      span_kind <= '0;
      span_first <= 1'b0;
      span_last <= 1'b0;
      span_product <= 1'b0;
      span_e_row <= '0;
      span_e_column <= '0;
      span_b_row <= '0;
      span_b_column <= '0;
      span_write_row <= '0;
      span_write_column <= '0;
      span_gram_row <= '0;
      span_gram_column <= '0;
    end else begin
      span_enable <= span_issue;
      span_kind <= span_pending[29:27];
      span_first <= span_pending[26];
      span_last <= span_pending[25];
      span_product <= span_pending[24];
      span_e_row <= span_pending[23:21];
      span_e_column <= span_pending[20:18];
      span_b_row <= span_pending[17:15];
      span_b_column <= span_pending[14:12];
      span_write_row <= span_pending[11:9];
      span_write_column <= span_pending[8:6];
      span_gram_row <= span_pending[5:3];
      span_gram_column <= span_pending[2:0];
    end
  end

endmodule
