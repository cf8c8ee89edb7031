module group_loader
  import smj_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    inner_valid,
  input  logic [KEY_WIDTH-1:0]    inner_key,
  input  logic [ROW_ID_WIDTH-1:0] inner_row,
  input  logic                    inner_last,
  input  logic                    inner_empty,
  output logic                    inner_pop,

  input  logic                    act,
  input  logic                    halted,
  input  logic                    clear,
  input  logic                    discarding,
  input  logic                    outer_ended,
  input  logic                    retire,
  input  logic                    retire_second,
  input  logic                    pause,
  input  logic                    live,

  output logic                    halt_set,
  output logic                    live_issue,
  output logic                    live_finish,

  output logic                    head_closing,
  output logic                    head_opening,
  output logic                    closing_new_key,

  output logic                    group_valid,
  output logic                    group_full,
  output logic [KEY_WIDTH-1:0]    group_key,
  output logic [ROW_ID_WIDTH-1:0] group_first_row,
  output logic [8:0]              group_count,
  output logic                    oldest_bank,

  output logic                    second_valid,
  output logic                    second_full,
  output logic [KEY_WIDTH-1:0]    second_key,

  output logic [1:0]              bank_write,
  output logic [7:0]              bank_write_index [2]
);

  typedef enum logic [1:0] {
    BANK_FREE = 2'd0,
    BANK_LOADING = 2'd1,
    BANK_FULL = 2'd2
  } bank_state_t;

  bank_state_t             bank_state [2];
  logic [KEY_WIDTH-1:0]    bank_key [2];
  logic [ROW_ID_WIDTH-1:0] bank_first_row [2];
  logic [8:0]              bank_count [2];
  logic [1:0]              bank_clk;
  logic [1:0]              bank_candidate;
  logic [1:0]              bank_start;

  logic                    newer_bank;
  logic                    head_ready;
  logic                    loading_valid;
  logic                    loading_bank;
  logic [KEY_WIDTH-1:0]    loading_key;
  logic [8:0]              loading_count;
  logic                    same_key;
  logic                    inner_record;
  logic                    storing;
  logic                    draining;
  logic                    free_bank;
  logic                    target_bank;
  logic                    append;
  logic                    start;
  logic                    end_only;
  logic                    close_loading;
  logic                    flush;

  // groups
  assign newer_bank = !oldest_bank;
  assign second_valid = bank_state[newer_bank] != BANK_FREE;
  assign second_full = bank_state[newer_bank] == BANK_FULL;
  assign second_key = bank_key[newer_bank];
  assign loading_valid = bank_state[0] == BANK_LOADING || bank_state[1] == BANK_LOADING;
  assign loading_bank = bank_state[1] == BANK_LOADING;
  assign loading_key = bank_key[loading_bank];
  assign loading_count = bank_count[loading_bank];

  assign group_first_row = bank_first_row[oldest_bank];
  assign group_count = bank_count[oldest_bank];

  // inner head
  assign inner_record = inner_valid && !inner_empty;
  assign same_key = loading_valid && inner_key == loading_key;

  // the 257th record of one key at the head halts the lane
  assign halt_set = inner_record && !outer_ended && same_key && loading_count == 9'(GROUP_RECORDS);

  // in live join the head is taken only when its tuple has a place
  assign storing = inner_valid && !outer_ended && !discarding && !halted && !halt_set && !pause
                   && (!live || act);
  assign draining = inner_valid && (outer_ended || discarding) && !halted;

  // a bank that the oldest group leaves in this cycle can be loaded in this cycle
  assign free_bank = !group_valid || !second_valid || retire;
  assign target_bank = (group_valid && !second_valid) ? newer_bank : oldest_bank;

  assign append = storing && inner_record && same_key;
  assign start = storing && inner_record && !same_key && free_bank;
  assign end_only = storing && inner_empty;
  assign close_loading = loading_valid && (end_only || start || (append && inner_last));

  assign inner_pop = append || start || end_only || draining;

  // The compare may retire a loading group in the cycle that closes it, and decide the outer head against
  // a head that opens a group. In a decision cycle the replayer is idle, so neither pause nor live holds the
  // head here, and a bank is free for the new group whenever the compare uses it.
  assign head_ready = inner_valid && !outer_ended && !discarding && !halted && !halt_set;
  assign head_closing = head_ready && (inner_empty || !same_key || inner_last);
  assign head_opening = head_ready && inner_record && !same_key;
  assign closing_new_key = inner_record && !same_key;

  assign live_issue = live && append;
  assign live_finish = live && close_loading;

  // after the outer side has ended every bank retires
  assign flush = !rst_n || clear || discarding || outer_ended;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [KEY_WIDTH-1:0]    key;
    logic [ROW_ID_WIDTH-1:0] first_row;

    assign bank_start[b] = start && target_bank == b;
    assign bank_write[b] = bank_start[b] || (append && loading_bank == b);
    assign bank_write_index[b] = bank_state[b] == BANK_LOADING ? bank_count[b][7:0] : 8'd0;

    // A bank that could take a new group in this cycle copies the head's key
    // without waiting for the decision, because the key of a free bank or of
    // a full oldest group is never read (the compare uses group_key).
    assign bank_candidate[b] = bank_state[b] == BANK_FREE
                               || (oldest_bank == b && group_full && second_valid);

    clock_gate u_bank_gate (
      .clk        (clk),
      .enable     (inner_valid && bank_candidate[b]),
      .test_enable(scan_en),
      .gated_clk  (bank_clk[b])
    );

    always_ff @(posedge bank_clk[b]) begin
      key <= inner_key;
      if (bank_start[b]) begin
        first_row <= inner_row;
      end
    end

    assign bank_key[b] = key;
    assign bank_first_row[b] = first_row;

    always_ff @(posedge clk) begin
      if (bank_start[b]) begin
        bank_count[b] <= 9'd1;
      end else if (append && loading_bank == b) begin
        bank_count[b] <= bank_count[b] + 9'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (flush) begin
        bank_state[b] <= BANK_FREE;
      end else if (bank_start[b]) begin
        bank_state[b] <= inner_last ? BANK_FULL : BANK_LOADING;
      end else if ((retire && oldest_bank == b) || (retire_second && newer_bank == b)) begin
        bank_state[b] <= BANK_FREE;
      end else if (close_loading && loading_bank == b) begin
        bank_state[b] <= BANK_FULL;
      end
    end
  end

  // oldest group
  always_ff @(posedge clk) begin
    if (flush) begin
      group_valid <= 1'b0;
      group_full <= 1'b0;
    end else if (retire) begin
      if (second_valid && !retire_second) begin
        group_valid <= 1'b1;
        group_full <= bank_state[newer_bank] == BANK_FULL || close_loading;
      end else begin
        group_valid <= start;
        group_full <= start && inner_last;
      end
    end else if (!group_valid) begin
      group_valid <= start;
      group_full <= start && inner_last;
    end else if (!group_full && close_loading) begin
      group_full <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (retire && second_valid && !retire_second) begin
      group_key <= bank_key[newer_bank];
    end else if (retire || !group_valid) begin
      group_key <= inner_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_bank <= 1'b0;
    end else if (retire && !retire_second) begin
      oldest_bank <= newer_bank;
    end
  end

endmodule
