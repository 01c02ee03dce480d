// Hermitian triangle, Gram capture and the static Cholesky, inverse and product schedule.
module kerria_inversion #(
  parameter int LANES = kerria_pkg::LANES
) (
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       scan_en,

  // GRAM CAPTURE
  input  logic                                       gram_start,
  input  logic [1:0][31:0]                           rho,           // copies, half the holds each
  output logic [5:0]                                 gram_shift,
  output logic                                       gram_shift_valid,
  output logic                                       gram_done,

  // LANE OUTPUTS
  input  logic [LANES-1:0][79:0]                     sum,
  input  logic [LANES-1:0]                           sum_valid,
  input  logic [LANES-1:0][kerria_pkg::TAG_WIDTH-1:0] sum_tag,
  input  logic [LANES-1:0][31:0]                     result,
  input  logic [LANES-1:0]                           result_valid,
  input  logic [LANES-1:0][kerria_pkg::TAG_WIDTH-1:0] result_tag,

  // INVERSION
  input  logic                                       inversion_start,
  output logic                                       inversion_done,
  output logic [5:0]                                 inverse_shift,

  // LANE DRIVE, CYCLE 1
  output logic [LANES-1:0][31:0]                     lane_operand_a,
  output logic [LANES-1:0][31:0]                     lane_operand_b,
  output logic [LANES-1:0]                           lane_issue,
  output logic [LANES-1:0]                           lane_first,
  output logic [LANES-1:0]                           lane_last,
  output logic [LANES-1:0]                           lane_conj_a,
  output logic [LANES-1:0]                           lane_conj_b,
  output logic [LANES-1:0]                           lane_negate,
  output logic [LANES-1:0][5:0]                      lane_shift,
  output logic [LANES-1:0][kerria_pkg::TAG_WIDTH-1:0] lane_tag,

  // WEIGHTS PASS READ PORT
  input  logic [LANES-1:0][1:0][35:0]                read_select,   // one-hot slot, a copy per part
  output logic [LANES-1:0][31:0]                     read_data
);

  localparam int TAG_WIDTH = kerria_pkg::TAG_WIDTH;
  localparam int LAYERS = 8;
  localparam int SLOTS = 36;
  localparam int SOURCES = 37;                    // slots and the constant ONE
  localparam int ONE_SOURCE = 36;
  localparam int LANE_HOLDS = 2 * ((4 + LANES - 1) / LANES);   // one per held Gram group
  localparam int HOLDS = LANE_HOLDS * LANES;
  localparam int WRITERS = LANES + 1;             // lane results and the hold normalizer
  localparam int PASS_WRITER = LANES;
  localparam int SHIFT_COPIES = 6;
  localparam int PASS_BITS = 87;                  // valid, slot, imaginary and real part
  localparam int PASS_COPIES = 5;

  // The held Gram groups alternate between the two diagonal blocks, so hold k of lane l takes
  // entry LANES * (k / 2) + l of a block. Entries 0 to 3 are the block's diagonal, and only a
  // hold that can take a later entry keeps an imaginary part.
  function automatic bit hold_complex(int hold);
    return LANES * ((hold % LANE_HOLDS) / 2) + hold / LANE_HOLDS >= 4;
  endfunction

  function automatic bit any_hold_complex();
    bit any;
    any = 1'b0;
    for (int h = 0; h < HOLDS; h++) begin
      any = any | hold_complex(h);
    end
    return any;
  endfunction

  localparam bit IMAGINARY_PASS = any_hold_complex();
  localparam int PASS_SLICE = (PASS_BITS + PASS_COPIES - 1) / PASS_COPIES;

  // Latencies in cycles from the cycle-0 issue of a sum's last term. A result is staged
  // once before the triangle, so a consumer can issue 8 cycles after its producer. A pivot
  // takes the rsqrt's 15 cycles and the triangle write on top of the 7 of the lane. The
  // inverse shift follows the last diagonal sum by 6 cycles to the hold, 1 for the rho add,
  // 1 to the OR register and 1 to the shift register.
  localparam int RESULT_READY = 8;
  localparam int ROOT_READY = 22;
  localparam int SHIFT_READY = 10;
  localparam int RESULT_VISIBLE = 9;
  localparam int PASS_VISIBLE = HOLDS + 3;

  // SCHEDULE ENTRY
  // {tag[7:0], b[5:0], a[5:0], shift code[1:0], negate, conj_b, conj_a, last, first, issue}
  localparam int ENTRY_WIDTH = 20 + TAG_WIDTH;
  localparam int MAX_ROWS = 400;
  localparam int FIGURES = 4;
  localparam int SCHEDULE_BITS = MAX_ROWS * LANES * ENTRY_WIDTH + FIGURES * 16;

  localparam int SHIFT_14 = 0;
  localparam int SHIFT_11 = 1;
  localparam int SHIFT_INVERSE = 2;

  localparam int KIND_PIVOT = 0;                  // pacc(j), to the rsqrt
  localparam int KIND_T = 1;                      // t(i,j) over A(j,i)
  localparam int KIND_L = 2;                      // L(i,j) over t(i,j)
  localparam int KIND_U = 3;                      // u(i,j) over L(i,j)
  localparam int KIND_M = 4;                      // M(i,j) over u(i,j)
  localparam int KIND_DIAGONAL = 5;               // Iacc(j,j), held at full width
  localparam int KIND_PRODUCT = 6;                // Ainv(i,j), i < j, over M(j,i)
  localparam int OPS = 149;

  function automatic int slot_of(int i, int j);
    return 8 * i - (i * (i - 1)) / 2 + (j - i);
  endfunction

  function automatic int larger(int x, int y);
    return (x > y) ? x : y;
  endfunction

  function automatic logic [ENTRY_WIDTH-1:0] entry_of(bit first, bit last, bit conj_a, bit conj_b,
                                                      bit negate, int shift_code, int a, int b,
                                                      int tag);
    logic [ENTRY_WIDTH-1:0] entry;
    entry[0] = 1'b1;
    entry[1] = first;
    entry[2] = last;
    entry[3] = conj_a;
    entry[4] = conj_b;
    entry[5] = negate;
    entry[7:6] = 2'(shift_code);
    entry[13:8] = 6'(a);
    entry[19:14] = 6'(b);
    entry[ENTRY_WIDTH-1:20] = TAG_WIDTH'(tag);
    return entry;
  endfunction

  // SCHEDULE BUILDER
  // List scheduling at elaboration. Every sum is one run of consecutive terms in one lane,
  // with its latest operand last. The op list is ordered so that every reader of a slot
  // comes before the op that overwrites it, and an overwrite is placed no earlier than
  // RESULT_READY - 1 cycles after the last read of the old value. The diagonal sums of
  // the product go to lane d mod LANES so that no lane holds more than ceil(8 / LANES) of
  // them, which LANE_HOLDS covers.
  function automatic logic [SCHEDULE_BITS-1:0] build_schedule();
    logic [SCHEDULE_BITS-1:0] schedule;
    int               ready [SOURCES];
    int               last_read [SLOTS];
    logic [LANES-1:0] busy [MAX_ROWS];
    int               op_kind [OPS];
    int               op_row [OPS];
    int               op_column [OPS];
    int               term_a [LAYERS];
    int               term_b [LAYERS];
    bit               term_conj_a [LAYERS];
    bit               term_conj_b [LAYERS];
    bit               term_negate [LAYERS];
    int               term_ready [LAYERS];
    int               count;
    int               terms;
    int               kind;
    int               i;
    int               j;
    int               destination;
    int               shift_code;
    int               tag;
    int               lower;
    int               forced;
    int               found;
    int               start;
    int               lane;
    int               finish;
    int               diagonal_count;
    int               shift_ready;
    int               issue_end;
    int               visible_end;
    int               pass_count;
    int               swap_int;
    bit               swap_bit;
    bit               free;

    schedule = SCHEDULE_BITS'(0);
    for (int s = 0; s < SOURCES; s++) begin
      ready[s] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      last_read[s] = -100;
    end
    for (int c = 0; c < MAX_ROWS; c++) begin
      busy[c] = '0;
    end

    // op list
    count = 0;
    for (int c = 0; c < LAYERS; c++) begin
      op_kind[count] = KIND_PIVOT;
      op_row[count] = c;
      op_column[count] = c;
      count++;
      if (c > 0) begin
        for (int r = c + 1; r < LAYERS; r++) begin
          op_kind[count] = KIND_T;
          op_row[count] = r;
          op_column[count] = c;
          count++;
        end
      end
      for (int r = c + 1; r < LAYERS; r++) begin
        op_kind[count] = KIND_L;
        op_row[count] = r;
        op_column[count] = c;
        count++;
      end
      for (int k = 0; k < c; k++) begin
        op_kind[count] = KIND_U;
        op_row[count] = c;
        op_column[count] = k;
        count++;
      end
      for (int k = 0; k < c; k++) begin
        op_kind[count] = KIND_M;
        op_row[count] = c;
        op_column[count] = k;
        count++;
      end
    end
    for (int c = LAYERS - 1; c >= 0; c--) begin
      op_kind[count] = KIND_DIAGONAL;
      op_row[count] = c;
      op_column[count] = c;
      count++;
    end
    for (int total = 1; total < 2 * LAYERS - 2; total++) begin
      for (int r = 0; r < LAYERS; r++) begin
        if (total - r > r && total - r < LAYERS) begin
          op_kind[count] = KIND_PRODUCT;
          op_row[count] = r;
          op_column[count] = total - r;
          count++;
        end
      end
    end

    diagonal_count = 0;
    shift_ready = 0;
    issue_end = 0;
    visible_end = 0;

    for (int n = 0; n < OPS; n++) begin
      kind = op_kind[n];
      i = op_row[n];
      j = op_column[n];
      terms = 0;
      destination = -1;
      forced = -1;
      for (int t = 0; t < LAYERS; t++) begin
        term_conj_a[t] = 1'b0;
        term_conj_b[t] = 1'b0;
        term_negate[t] = 1'b0;
      end

      // terms
      case (kind)
        KIND_PIVOT: begin
          term_a[0] = slot_of(j, j);
          term_b[0] = ONE_SOURCE;
          for (int k = 0; k < j; k++) begin
            term_a[k + 1] = slot_of(k, j);
            term_b[k + 1] = slot_of(k, j);
            term_conj_b[k + 1] = 1'b1;
            term_negate[k + 1] = 1'b1;
          end
          terms = j + 1;
          shift_code = SHIFT_14;
          tag = 128 + j;
        end
        KIND_T: begin
          term_a[0] = slot_of(j, i);
          term_b[0] = ONE_SOURCE;
          term_conj_a[0] = 1'b1;
          for (int k = 0; k < j; k++) begin
            term_a[k + 1] = slot_of(k, i);
            term_b[k + 1] = slot_of(k, j);
            term_conj_b[k + 1] = 1'b1;
            term_negate[k + 1] = 1'b1;
          end
          terms = j + 1;
          destination = slot_of(j, i);
          shift_code = SHIFT_14;
        end
        KIND_L: begin
          term_a[0] = slot_of(j, i);
          term_b[0] = slot_of(j, j);
          term_conj_a[0] = (j == 0);
          terms = 1;
          destination = slot_of(j, i);
          shift_code = SHIFT_11;
        end
        KIND_U: begin
          term_a[0] = slot_of(j, i);
          term_b[0] = slot_of(j, j);
          for (int k = j + 1; k < i; k++) begin
            term_a[k - j] = slot_of(k, i);
            term_b[k - j] = slot_of(j, k);
          end
          terms = i - j;
          destination = slot_of(j, i);
          shift_code = SHIFT_14;
        end
        KIND_M: begin
          term_a[0] = slot_of(i, i);
          term_b[0] = slot_of(j, i);
          term_negate[0] = 1'b1;
          terms = 1;
          destination = slot_of(j, i);
          shift_code = SHIFT_11;
        end
        KIND_DIAGONAL: begin
          for (int k = j; k < LAYERS; k++) begin
            term_a[k - j] = slot_of(j, k);
            term_b[k - j] = slot_of(j, k);
            term_conj_a[k - j] = 1'b1;
          end
          terms = LAYERS - j;
          shift_code = SHIFT_14;
          tag = 160 + j;
          forced = diagonal_count % LANES;
          diagonal_count++;
        end
        default: begin
          for (int k = j; k < LAYERS; k++) begin
            term_a[k - j] = slot_of(i, k);
            term_b[k - j] = slot_of(j, k);
            term_conj_a[k - j] = 1'b1;
          end
          terms = LAYERS - j;
          destination = slot_of(i, j);
          shift_code = SHIFT_INVERSE;
        end
      endcase
      if (destination >= 0) begin
        tag = destination;
      end

      // latest operand last
      for (int t = 0; t < terms; t++) begin
        term_ready[t] = larger(ready[term_a[t]], ready[term_b[t]]);
      end
      for (int t = 1; t < terms; t++) begin
        for (int u = t; u > 0; u--) begin
          if (term_ready[u] < term_ready[u - 1]) begin
            swap_int = term_ready[u]; term_ready[u] = term_ready[u - 1]; term_ready[u - 1] = swap_int;
            swap_int = term_a[u]; term_a[u] = term_a[u - 1]; term_a[u - 1] = swap_int;
            swap_int = term_b[u]; term_b[u] = term_b[u - 1]; term_b[u - 1] = swap_int;
            swap_bit = term_conj_a[u]; term_conj_a[u] = term_conj_a[u - 1]; term_conj_a[u - 1] = swap_bit;
            swap_bit = term_conj_b[u]; term_conj_b[u] = term_conj_b[u - 1]; term_conj_b[u - 1] = swap_bit;
            swap_bit = term_negate[u]; term_negate[u] = term_negate[u - 1]; term_negate[u - 1] = swap_bit;
          end
        end
      end

      // earliest start
      lower = 0;
      for (int t = 0; t < terms; t++) begin
        lower = larger(lower, term_ready[t] - t);
      end
      if (destination >= 0) begin
        lower = larger(lower, last_read[destination] - (RESULT_READY - 1) - (terms - 1));
      end
      if (kind == KIND_PRODUCT) begin
        lower = larger(lower, shift_ready - (terms - 1));
      end

      found = 0;
      start = 0;
      lane = 0;
      for (int s = lower; s < MAX_ROWS - LAYERS && found == 0; s++) begin
        for (int l = 0; l < LANES && found == 0; l++) begin
          if (forced < 0 || forced == l) begin
            free = 1'b1;
            for (int t = 0; t < terms; t++) begin
              if (busy[s + t][l]) begin
                free = 1'b0;
              end
            end
            if (free) begin
              found = 1;
              start = s;
              lane = l;
            end
          end
        end
      end

      // placement
      finish = start + terms - 1;
      for (int t = 0; t < terms; t++) begin
        busy[start + t] = busy[start + t] | (LANES'(1) << lane);
        schedule[((start + t) * LANES + lane) * ENTRY_WIDTH +: ENTRY_WIDTH] =
          entry_of(t == 0, t == terms - 1, term_conj_a[t], term_conj_b[t], term_negate[t],
                   shift_code, term_a[t], term_b[t], tag);
        if (term_a[t] < SLOTS) begin
          last_read[term_a[t]] = larger(last_read[term_a[t]], start + t);
        end
        if (term_b[t] < SLOTS) begin
          last_read[term_b[t]] = larger(last_read[term_b[t]], start + t);
        end
      end
      issue_end = larger(issue_end, finish + 1);
      if (kind == KIND_PIVOT) begin
        ready[slot_of(j, j)] = finish + ROOT_READY;
      end else if (kind == KIND_DIAGONAL) begin
        shift_ready = larger(shift_ready, finish + SHIFT_READY);
      end else begin
        ready[destination] = finish + RESULT_READY;
        visible_end = larger(visible_end, finish + RESULT_VISIBLE);
      end
    end

    // The diagonal of the product is written last, because every product sum reads M(j,j).
    pass_count = larger(issue_end, shift_ready);
    visible_end = larger(visible_end, pass_count + PASS_VISIBLE);

    schedule[MAX_ROWS * LANES * ENTRY_WIDTH +: 16] = 16'(issue_end);
    schedule[MAX_ROWS * LANES * ENTRY_WIDTH + 16 +: 16] = 16'(pass_count);
    schedule[MAX_ROWS * LANES * ENTRY_WIDTH + 32 +: 16] = 16'(visible_end - 1);
    schedule[MAX_ROWS * LANES * ENTRY_WIDTH + 48 +: 16] = 16'(shift_ready);
    return schedule;
  endfunction

  localparam logic [SCHEDULE_BITS-1:0] SCHEDULE = build_schedule();
  localparam int ISSUE_END = int'(SCHEDULE[MAX_ROWS * LANES * ENTRY_WIDTH +: 16]);
  localparam int PASS_COUNT = int'(SCHEDULE[MAX_ROWS * LANES * ENTRY_WIDTH + 16 +: 16]);
  localparam int DONE_COUNT = int'(SCHEDULE[MAX_ROWS * LANES * ENTRY_WIDTH + 32 +: 16]);
  localparam int IDLE_COUNT = DONE_COUNT + 1;
  localparam int COUNTER_WIDTH = $clog2(IDLE_COUNT + 1);

  // Rows from ISSUE_END on are empty, and the counter rests on row IDLE_COUNT.
  localparam logic [IDLE_COUNT:0][LANES-1:0][ENTRY_WIDTH-1:0] TABLE =
    SCHEDULE[(IDLE_COUNT + 1) * LANES * ENTRY_WIDTH - 1:0];

  // UNIT CLOCK GATE
  logic unit_clk;
  logic unit_enable;
  logic unit_active;
  logic unit_active_hold;
  logic gram_phase;
  logic pass_active;
  logic [COUNTER_WIDTH-1:0] counter;

  assign unit_active = gram_start | inversion_start | gram_phase | pass_active
                     | (counter != COUNTER_WIDTH'(IDLE_COUNT));
  assign unit_enable = unit_active | unit_active_hold;

  // The gate stays open one cycle after the unit goes idle so that every write select
  // and lane control register returns to 0 before the clock stops.
  always_ff @(posedge clk) begin
    if (reset) begin
      unit_active_hold <= 1'b0;
    end else begin
      unit_active_hold <= unit_active;
    end
  end

  kerria_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // PHASES
  logic inverse_phase;
  logic inverse_shift_valid;
  logic [5:0] write_count;
  logic [$clog2(HOLDS + 1)-1:0] hold_count;
  logic [$clog2(HOLDS + 1)-1:0] hold_count_next;
  logic [5:0] shift_found;
  logic [$clog2(WRITERS + 1)-1:0] writes_now;
  logic gram_shift_found;
  logic inverse_shift_found;

  logic holds_complete;

  assign gram_shift_found = !inverse_phase && !gram_shift_valid && holds_complete;
  assign inverse_shift_found = inverse_phase && !inverse_shift_valid && holds_complete;

  // The next row feeds the counter and the registered field decodes of the table.
  logic [COUNTER_WIDTH-1:0] counter_next;

  always_comb begin
    counter_next = counter;
    if (!gram_start && inversion_start) begin
      counter_next = '0;
    end else if (!gram_start && counter != COUNTER_WIDTH'(IDLE_COUNT)) begin
      counter_next = counter + 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      counter <= COUNTER_WIDTH'(IDLE_COUNT);
    end else begin
      counter <= counter_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      gram_phase <= 1'b0;
      inverse_phase <= 1'b0;
      gram_shift <= '0;
      gram_shift_valid <= 1'b0;
      gram_done <= 1'b0;
      inversion_done <= 1'b0;
      inverse_shift <= '0;
      inverse_shift_valid <= 1'b0;
      write_count <= '0;
    end else begin
      if (gram_start) begin
        gram_phase <= 1'b1;
        inverse_phase <= 1'b0;
        gram_shift_valid <= 1'b0;
        gram_done <= 1'b0;
        inversion_done <= 1'b0;
        inverse_shift_valid <= 1'b0;
        write_count <= '0;
      end else if (inversion_start) begin
        gram_phase <= 1'b0;
        inverse_phase <= 1'b1;
        inversion_done <= 1'b0;
        inverse_shift_valid <= 1'b0;
      end else begin
        if (counter == COUNTER_WIDTH'(DONE_COUNT)) begin
          inversion_done <= 1'b1;
        end
        if (gram_shift_found) begin
          gram_shift <= shift_found;
          gram_shift_valid <= 1'b1;
        end
        if (inverse_shift_found) begin
          inverse_shift <= shift_found;
          inverse_shift_valid <= 1'b1;
        end
        if (gram_phase) begin
          write_count <= write_count + 6'(writes_now);
        end
        if (gram_phase && write_count == 6'(SLOTS)) begin
          gram_phase <= 1'b0;
          gram_done <= 1'b1;
        end
      end
    end
  end

  // LANE OUTPUT DECODE
  // tag[6] marks a Gram sum, tag[7] a held sum. In the unit's own schedule tag[7] marks a
  // pivot (tag[5] = 0) or a diagonal product sum (tag[5] = 1), with the layer in tag[2:0].
  logic [LANES-1:0] capture_result;
  logic [LANES-1:0] capture_hold;
  logic [LANES-1:0] running;

  for (genvar l = 0; l < LANES; l++) begin : g_decode
    logic [TAG_WIDTH-1:0] rtag;
    logic [TAG_WIDTH-1:0] stag;
    assign rtag = result_tag[l];
    assign stag = sum_tag[l];
    assign running[l] = (counter != COUNTER_WIDTH'(IDLE_COUNT));
    assign capture_result[l] = result_valid[l] && !rtag[7]
                             && (rtag[6] ? gram_phase : running[l]);
    assign capture_hold[l] = sum_valid[l] && stag[7]
                           && (stag[6] ? gram_phase : (stag[5] && running[l]));
  end

  // HOLD REGISTERS
  // Held sums are kept at full width, LANE_HOLDS per lane. Rho is added to a Gram diagonal
  // in its hold in the cycle after the capture, to keep the adder off the lane output path,
  // and the diagonal OR waits one cycle for it.
  logic [HOLDS-1:0]       hold_valid;
  logic [HOLDS-1:0]       capture_diagonal;
  (* keep *) logic [HOLDS-1:0] counted_low;     // diagonal held this pass, gates bits 19..0
  (* keep *) logic [HOLDS-1:0] counted_high;    // the same for bits 39..20
  logic [5:0]             hold_slot [HOLDS];
  logic [39:0]            hold_real [HOLDS];
  logic [39:0]            hold_imag [HOLDS];
  logic [LANES-1:0][$clog2(LANE_HOLDS)-1:0] hold_next;   // next free hold of each lane
  logic [HOLDS-1:0]       hold_load;

  function automatic logic [5:0] diagonal_slot(logic [2:0] layer);
    logic [5:0] slot;
    case (layer)
      3'd0: slot = 6'd0;
      3'd1: slot = 6'd8;
      3'd2: slot = 6'd15;
      3'd3: slot = 6'd21;
      3'd4: slot = 6'd26;
      3'd5: slot = 6'd30;
      3'd6: slot = 6'd33;
      default: slot = 6'd35;
    endcase
    return slot;
  endfunction

  function automatic logic slot_is_diagonal(logic [5:0] slot);
    return slot == 6'd0 || slot == 6'd8 || slot == 6'd15 || slot == 6'd21 || slot == 6'd26
        || slot == 6'd30 || slot == 6'd33 || slot == 6'd35;
  endfunction

  always_comb begin
    hold_count_next = hold_count;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < LANE_HOLDS; k++) begin
        hold_load[LANE_HOLDS * l + k] = capture_hold[l] && int'(hold_next[l]) == k;
      end
      hold_count_next = hold_count_next + $bits(hold_count)'(capture_hold[l]);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset || gram_start || inversion_start) begin
      hold_valid <= '0;
      counted_low <= '0;
      counted_high <= '0;
      hold_next <= '0;
      hold_count <= '0;
    end else begin
      hold_valid <= hold_valid | hold_load;
      counted_low <= counted_low | (hold_load & capture_diagonal);
      counted_high <= counted_high | (hold_load & capture_diagonal);
      for (int l = 0; l < LANES; l++) begin
        hold_next[l] <= hold_next[l] + capture_hold[l];
      end
      hold_count <= hold_count_next;
    end
  end

  logic [LANES-1:0]       lane_diagonal;
  logic [LANES-1:0]       lane_gram_diagonal;
  logic [LANES-1:0][5:0]  lane_slot;
  localparam int RHO_COPIES = 4;                  // rho add selects, 10 bits of the real part each
  (* keep *) logic [HOLDS-1:0][RHO_COPIES-1:0] rho_pending;

  for (genvar l = 0; l < LANES; l++) begin : g_hold_input
    logic gram_sum;

    assign gram_sum = sum_tag[l][6];
    assign lane_slot[l] = gram_sum ? sum_tag[l][5:0] : diagonal_slot(sum_tag[l][2:0]);
    assign lane_diagonal[l] = slot_is_diagonal(lane_slot[l]);
    assign lane_gram_diagonal[l] = gram_sum && lane_diagonal[l];
  end

  for (genvar h = 0; h < HOLDS; h++) begin : g_rho_pending
    for (genvar c = 0; c < RHO_COPIES; c++) begin : g_copy
      always_ff @(posedge unit_clk) begin
        if (reset) begin
          rho_pending[h][c] <= 1'b0;
        end else begin
          rho_pending[h][c] <= hold_load[h] && lane_gram_diagonal[h / LANE_HOLDS];
        end
      end
    end
  end

  for (genvar h = 0; h < HOLDS; h++) begin : g_hold
    localparam int L = h / LANE_HOLDS;
    logic        hold_clk;
    logic        real_clk;
    logic [39:0] real_part;
    logic [39:0] real_added;
    logic [39:0] real_next;
    logic [39:0] imag_part;
    logic [5:0]  kept_slot;

    kerria_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (hold_load[h]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    kerria_clock_gate u_real_gate (
      .clk       (clk),
      .enable    (hold_load[h] || rho_pending[h][0]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (real_clk)
    );

    // A hold is loaded once a pass, so a capture never meets its own rho add.
    assign real_added = real_part + {8'd0, rho[2 * h / HOLDS]};

    always_comb begin
      for (int b = 0; b < 40; b++) begin
        real_next[b] = rho_pending[h][b / 10] ? real_added[b] : sum[L][b];
      end
    end

    always_ff @(posedge real_clk) begin
      real_part <= real_next;
    end

    always_ff @(posedge hold_clk) begin
      kept_slot <= lane_slot[L];
    end

    // A hold that takes only diagonal sums keeps no imaginary part, because it is zero.
    if (hold_complex(h)) begin : g_imaginary
      always_ff @(posedge hold_clk) begin
        imag_part <= lane_diagonal[L] ? 40'd0 : sum[L][79:40];
      end
    end else begin : g_real_only
      assign imag_part = 40'd0;
    end

    assign hold_real[h] = real_part;
    assign hold_imag[h] = imag_part;
    assign hold_slot[h] = kept_slot;
    assign capture_diagonal[h] = lane_diagonal[L];
  end

  // BLOCK SHIFT
  // Diagonal sums are never negative, so the length of their OR is the length of the largest.
  // The OR is registered first, so the shift is found two cycles after the last held sum,
  // one of them for the rho add.
  logic [39:0] diagonal_or;
  logic [39:0] diagonal_or_held;
  logic [5:0]  diagonal_length;

  always_comb begin
    diagonal_or = '0;
    for (int h = 0; h < HOLDS; h++) begin
      diagonal_or[19:0] = diagonal_or[19:0] | (hold_real[h][19:0] & {20{counted_low[h]}});
      diagonal_or[39:20] = diagonal_or[39:20] | (hold_real[h][39:20] & {20{counted_high[h]}});
    end
  end

  logic holds_counted;

  always_ff @(posedge unit_clk) begin
    diagonal_or_held <= diagonal_or;
    if (reset || gram_start || inversion_start) begin
      holds_counted <= 1'b0;
      holds_complete <= 1'b0;
    end else begin
      holds_counted <= hold_count == (inverse_phase ? $bits(hold_count)'(LAYERS)
                                                    : $bits(hold_count)'(HOLDS));
      holds_complete <= holds_counted;
    end
  end

  always_comb begin
    diagonal_length = '0;
    for (int b = 0; b < 40; b++) begin
      if (diagonal_or_held[b]) begin
        diagonal_length = 6'(b + 1);
      end
    end
    shift_found = (diagonal_length > 6'd14) ? diagonal_length - 6'd14 : 6'd0;
  end

  // HOLD NORMALIZER PASS
  // A one-hot pointer walks the held sums, one a cycle. Pointer copy c gates slice c of
  // each held word, so that no copy drives more than PASS_SLICE AND gates.
  (* keep *) logic [PASS_COPIES-1:0][HOLDS-1:0] pass_pointer;
  logic [PASS_BITS-1:0]             hold_word [HOLDS];
  logic [PASS_BITS-1:0]             pass_word;
  logic                             pass_trigger;
  logic                             pass_valid;
  logic [39:0]                      pass_real;
  (* keep *) logic [1:0][5:0]       pass_slot;    // copy h decodes half h of the slots
  logic [SLOTS-1:0]                 pass_decode;
  logic [5:0]                       pass_shift_next;
  (* keep *) logic [SHIFT_COPIES-1:0][5:0] real_shift;
  (* keep *) logic [SHIFT_COPIES-1:0]      real_sign;
  logic [15:0]                      pass_result [2];

  assign pass_trigger = gram_shift_found || counter == COUNTER_WIDTH'(PASS_COUNT);

  always_comb begin
    pass_active = 1'b0;
    pass_word = '0;
    for (int h = 0; h < HOLDS; h++) begin
      hold_word[h] = {hold_valid[h], hold_slot[h], hold_imag[h], hold_real[h]};
      pass_active = pass_active | pass_pointer[0][h];
      for (int b = 0; b < PASS_BITS; b++) begin
        pass_word[b] = pass_word[b] | (hold_word[h][b] & pass_pointer[b / PASS_SLICE][h]);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      pass_pointer <= '0;
    end else begin
      for (int c = 0; c < PASS_COPIES; c++) begin
        pass_pointer[c] <= {pass_pointer[c][HOLDS-2:0], pass_trigger};
      end
    end
  end

  assign pass_shift_next = gram_shift_found ? shift_found : inverse_shift;

  always_ff @(posedge unit_clk) begin
    pass_valid <= pass_word[86];
    pass_real <= pass_word[39:0];
    pass_slot <= {2{pass_word[85:80]}};
    real_sign <= {SHIFT_COPIES{pass_word[39]}};
    if (pass_trigger) begin
      real_shift <= {SHIFT_COPIES{pass_shift_next}};
    end
  end

  kerria_normalizer #(
    .WIDTH  (40),
    .COPIES (SHIFT_COPIES)
  ) u_pass_real (
    .value  (pass_real),
    .sign   (real_sign),
    .shift  (real_shift),
    .result (pass_result[0])
  );

  // Where every held sum is a real diagonal (four lanes), the imaginary half of the pass
  // writes zero.
  if (IMAGINARY_PASS) begin : g_imaginary_pass
    logic [39:0]                      pass_imag;
    (* keep *) logic [SHIFT_COPIES-1:0][5:0] imag_shift;
    (* keep *) logic [SHIFT_COPIES-1:0]      imag_sign;

    always_ff @(posedge unit_clk) begin
      pass_imag <= pass_word[79:40];
      imag_sign <= {SHIFT_COPIES{pass_word[79]}};
      if (pass_trigger) begin
        imag_shift <= {SHIFT_COPIES{pass_shift_next}};
      end
    end

    kerria_normalizer #(
      .WIDTH  (40),
      .COPIES (SHIFT_COPIES)
    ) u_pass_imag (
      .value  (pass_imag),
      .sign   (imag_sign),
      .shift  (imag_shift),
      .result (pass_result[1])
    );
  end else begin : g_real_pass
    assign pass_result[1] = 16'd0;
  end

  // WRITE STAGE
  // Every writer is registered once before the triangle. Data copy c feeds the slots of
  // parity c and select copy h gates result half h, to keep each register at 18 loads.
  // A lane slot is decoded once, through one-hot fields of slot / 8 and slot % 8 that
  // synthesis keeps, so that each result tag bit reaches one 3-bit decode only.
  localparam int SLOT_GROUPS = (SLOTS + 7) / 8;

  (* keep *) logic [WRITERS-1:0][1:0][31:0]    writer_data;
  (* keep *) logic [WRITERS-1:0][1:0][SLOTS-1:0] writer_select;
  (* keep *) logic [LANES-1:0][SLOT_GROUPS-1:0] result_group;   // zero unless captured
  (* keep *) logic [LANES-1:0][7:0]             result_offset;

  for (genvar l = 0; l < LANES; l++) begin : g_stage
    always_comb begin
      for (int g = 0; g < SLOT_GROUPS; g++) begin
        result_group[l][g] = capture_result[l] && result_tag[l][5:3] == 3'(g);
      end
      for (int o = 0; o < 8; o++) begin
        result_offset[l][o] = result_tag[l][2:0] == 3'(o);
      end
    end

    always_ff @(posedge unit_clk) begin
      writer_data[l][0] <= result[l];
      writer_data[l][1] <= result[l];
      for (int s = 0; s < SLOTS; s++) begin
        writer_select[l][0][s] <= result_group[l][s / 8] && result_offset[l][s % 8];
        writer_select[l][1][s] <= result_group[l][s / 8] && result_offset[l][s % 8];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    writer_data[PASS_WRITER][0] <= {pass_result[1], pass_result[0]};
    writer_data[PASS_WRITER][1] <= {pass_result[1], pass_result[0]};
    writer_select[PASS_WRITER][0] <= pass_valid ? pass_decode : '0;
    writer_select[PASS_WRITER][1] <= pass_valid ? pass_decode : '0;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pass_decode[s] = pass_slot[s * 2 / SLOTS] == 6'(s);
    end
  end

  always_comb begin
    writes_now = '0;
    for (int w = 0; w < WRITERS; w++) begin
      writes_now = writes_now + $bits(writes_now)'(|writer_select[w][0]);
    end
  end

  // RECIPROCAL SQUARE ROOT
  // The lane that returns a pivot is decoded from its sum tag and the next row one cycle
  // before the result, so that the pivot load holds only the lane select and the 5 x pivot
  // adder. Pivots never arrive together, because each waits for the root of the one before.
  logic [LANES-1:0] pivot_lane;
  logic             pivot_start;
  logic [15:0]      pivot_value;
  logic [2:0]       pivot_index;
  logic             root_valid;
  logic [14:0]      root;
  logic [2:0]       root_index;

  always_ff @(posedge unit_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (reset) begin
        pivot_lane[l] <= 1'b0;
      end else begin
        pivot_lane[l] <= sum_valid[l] && sum_tag[l][7] && !sum_tag[l][6] && !sum_tag[l][5]
                      && counter_next != COUNTER_WIDTH'(IDLE_COUNT);
      end
    end
  end

  always_comb begin
    pivot_start = |pivot_lane;
    pivot_value = '0;
    pivot_index = '0;
    for (int l = 0; l < LANES; l++) begin
      pivot_value = pivot_value | (result[l][15:0] & {16{pivot_lane[l]}});
      pivot_index = pivot_index | (result_tag[l][2:0] & {3{pivot_lane[l]}});
    end
  end

  kerria_rsqrt u_rsqrt (
    .clk        (unit_clk),
    .reset      (reset),
    .start      (pivot_start),
    .value      (pivot_value),
    .index      (pivot_index),
    .root_valid (root_valid),
    .root       (root),
    .root_index (root_index)
  );

  // TRIANGLE
  // slot(i,j) = 8i - i(i-1)/2 + (j - i) holds entry (i,j), i <= j. A lower entry (j,i) of
  // L, u or M lives in slot(i,j), and r(j) in the diagonal slot.
  logic [31:0] triangle [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam bit DIAGONAL = (s == 0 || s == 8 || s == 15 || s == 21 || s == 26 || s == 30
                              || s == 33 || s == 35);
    localparam int LAYER = (s == 0) ? 0 : (s == 8) ? 1 : (s == 15) ? 2 : (s == 21) ? 3
                         : (s == 26) ? 4 : (s == 30) ? 5 : (s == 33) ? 6 : 7;
    logic        slot_clk;
    logic        write;
    logic        root_write;
    logic [31:0] data;

    assign root_write = DIAGONAL && root_valid && root_index == 3'(LAYER);

    always_comb begin
      write = root_write;
      data = root_write ? {17'd0, root} : 32'd0;
      for (int w = 0; w < WRITERS; w++) begin
        write = write | writer_select[w][0][s];
        data[15:0] = data[15:0] | (writer_data[w][s % 2][15:0] & {16{writer_select[w][0][s]}});
        data[31:16] = data[31:16] | (writer_data[w][s % 2][31:16] & {16{writer_select[w][1][s]}});
      end
    end

    kerria_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (write),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [31:0] entry;

    always_ff @(posedge slot_clk) begin
      entry <= data;
    end

    assign triangle[s] = entry;
  end

  // LANE CONTROL, CYCLE 0
  // The table is read through one-hot decodes of the 3-bit fields of the row number. The
  // field decodes are registered, one set per lane and table part, so that no counter bit
  // feeds the table logic and each field register drives only its part of one lane. The
  // table yields the one-hot operand selects directly, each copied once per result half so
  // that a select register drives 16 AND gates.
  localparam int FIELDS = (COUNTER_WIDTH + 2) / 3;
  localparam int ROW_BITS = 3 * FIELDS;
  localparam int PARTS = 3;                      // controls and tag, select a, select b

  function automatic logic [FIELDS-1:0][7:0] field_decode(logic [COUNTER_WIDTH-1:0] row);
    logic [FIELDS-1:0][7:0] decoded;
    logic [ROW_BITS-1:0]    row_wide;
    row_wide = ROW_BITS'(row);
    for (int f = 0; f < FIELDS; f++) begin
      for (int v = 0; v < 8; v++) begin
        decoded[f][v] = row_wide[3*f +: 3] == 3'(v);
      end
    end
    return decoded;
  endfunction

  logic [FIELDS-1:0][7:0]                      field_next;
  (* keep *) logic [LANES-1:0][PARTS-1:0][FIELDS-1:0][7:0] row_field;
  (* keep *) logic [LANES-1:0][1:0][SLOTS-1:0]   select_a;
  (* keep *) logic [LANES-1:0][1:0][SOURCES-1:0] select_b;

  assign field_next = field_decode(reset ? COUNTER_WIDTH'(IDLE_COUNT) : counter_next);

  always_ff @(posedge unit_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < PARTS; p++) begin
        row_field[l][p] <= field_next;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_control
    logic [19:0]            control;       // entry bits 19..0 of the row
    logic [TAG_WIDTH-1:0]   tag_next;
    logic [SLOTS-1:0]       select_a_next;
    logic [SOURCES-1:0]     select_b_next;
    logic [5:0]             shift_next;
    logic [PARTS-1:0][IDLE_COUNT:0] row_hot;

    always_comb begin
      for (int p = 0; p < PARTS; p++) begin
        for (int r = 0; r <= IDLE_COUNT; r++) begin
          row_hot[p][r] = 1'b1;
          for (int f = 0; f < FIELDS; f++) begin
            row_hot[p][r] = row_hot[p][r] & row_field[l][p][f][(r >> (3 * f)) % 8];
          end
        end
      end
    end

    always_comb begin
      logic [ENTRY_WIDTH-1:0] entry;
      control = '0;
      tag_next = '0;
      select_a_next = '0;
      select_b_next = '0;
      for (int r = 0; r <= IDLE_COUNT; r++) begin
        entry = TABLE[r][l];
        if (entry[0]) begin
          control = control | ({20{row_hot[0][r]}} & entry[19:0]);
          tag_next = tag_next | ({TAG_WIDTH{row_hot[0][r]}} & entry[ENTRY_WIDTH-1:20]);
          select_a_next[entry[13:8]] = select_a_next[entry[13:8]] | row_hot[1][r];
          select_b_next[entry[19:14]] = select_b_next[entry[19:14]] | row_hot[2][r];
        end
      end
    end

    always_comb begin
      case (control[7:6])
        2'd0: shift_next = 6'd14;
        2'd1: shift_next = 6'd11;
        default: shift_next = inverse_shift;
      endcase
    end

    always_ff @(posedge unit_clk) begin
      lane_issue[l] <= control[0];
      lane_first[l] <= control[1];
      lane_last[l] <= control[2];
      lane_conj_a[l] <= control[3];
      lane_conj_b[l] <= control[4];
      lane_negate[l] <= control[5];
      lane_shift[l] <= shift_next;
      lane_tag[l] <= tag_next;
      select_a[l][0] <= select_a_next;
      select_a[l][1] <= select_a_next;
      select_b[l][0] <= select_b_next;
      select_b[l][1] <= select_b_next;
    end
  end

  // OPERAND AND READ MUXES, CYCLE 1
  // Operand a and the weights-pass read port share one mux per lane. The read port returns the
  // stored upper entry; the sequencer conjugates it in the lane for a row below the diagonal.
  for (genvar l = 0; l < LANES; l++) begin : g_operand
    logic [1:0][SLOTS-1:0] select_a_any;
    logic [31:0]       value_a;
    logic [31:0]       value_b;

    assign select_a_any[0] = select_a[l][0] | read_select[l][0];
    assign select_a_any[1] = select_a[l][1] | read_select[l][1];

    always_comb begin
      value_a = '0;
      value_b = '0;
      for (int s = 0; s < SLOTS; s++) begin
        value_a[15:0] = value_a[15:0] | (triangle[s][15:0] & {16{select_a_any[0][s]}});
        value_a[31:16] = value_a[31:16] | (triangle[s][31:16] & {16{select_a_any[1][s]}});
        value_b[15:0] = value_b[15:0] | (triangle[s][15:0] & {16{select_b[l][0][s]}});
        value_b[31:16] = value_b[31:16] | (triangle[s][31:16] & {16{select_b[l][1][s]}});
      end
      value_b[14] = value_b[14] | select_b[l][0][ONE_SOURCE];
    end

    assign lane_operand_a[l] = value_a;
    assign lane_operand_b[l] = value_b;
    assign read_data[l] = value_a;
  end

endmodule
