// Bank write arbiter
module qbm_bank_arbiter
  import qbm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_BANKS-1:0]                claim,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] request,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] start,
  output logic [NUM_PORTS-1:0]                grant_valid,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0] grant_bank,
  output logic [NUM_BANKS-1:0]                bank_wr_en,
  output logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_wr_select
);

  // lowest set bit at or above the mask, else the lowest set bit
  function automatic logic [NUM_BANKS-1:0] pick_bank(input logic [NUM_BANKS-1:0] banks, input logic [NUM_BANKS-1:0] from);
    logic [NUM_BANKS-1:0] upper;
    logic [NUM_BANKS-1:0] field;
    upper = banks & from;
    field = (upper != '0) ? upper : banks;
    return field & (~field + 1'b1);
  endfunction

  function automatic logic [NUM_PORTS-1:0] pick_port(input logic [NUM_PORTS-1:0] ports, input logic [NUM_PORTS-1:0] from);
    logic [NUM_PORTS-1:0] upper;
    logic [NUM_PORTS-1:0] field;
    upper = ports & from;
    field = (upper != '0) ? upper : ports;
    return field & (~field + 1'b1);
  endfunction

  // mask of the ports above the winner
  function automatic logic [NUM_PORTS-1:0] above(input logic [NUM_PORTS-1:0] winner);
    return ~((winner << 1) - 1'b1);
  endfunction

  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] early_q;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] late_pointer_q;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] early_pointer_q;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] open_banks;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] kept_bank;
  logic [NUM_PORTS-1:0]                kept;
  logic [NUM_BANKS-1:0]                kept_mask;
  logic [NUM_BANKS-1:0]                free_banks;
  logic [NUM_BANKS-1:0]                predicted;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] late_ask;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] late_guess;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] early_ask;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] late_win;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] early_win;
  logic [NUM_PORTS-1:0]                late_won;
  logic [NUM_PORTS-1:0]                early_won;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] grant_next;
  logic [NUM_BANKS-1:0]                wr_en_next;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] wr_select_next;

  // drop the bank granted last cycle, its slot clears only now
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      open_banks[p] = request[p] & ~grant_bank[p];
    end
  end

  // keep early matches whose bank is not claimed
  always_comb begin
    kept_mask = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      kept_bank[p] = early_q[p] & open_banks[p] & ~claim;
      kept[p] = kept_bank[p] != '0;
      kept_mask = kept_mask | kept_bank[p];
    end
    free_banks = ~claim & ~kept_mask;
  end

  // match the other ports against the real claims
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      late_ask[p] = kept[p] ? '0 : pick_bank(open_banks[p] & free_banks, start[p]);
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [NUM_PORTS-1:0] askers;
      for (int p = 0; p < NUM_PORTS; p++) begin
        askers[p] = late_ask[p][b];
      end
      late_win[b] = pick_port(askers, late_pointer_q[b]);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      late_won[p] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        late_won[p] = late_won[p] | late_win[b][p];
      end
      grant_next[p] = kept_bank[p] | (late_won[p] ? late_ask[p] : '0);
    end
  end

  // write enables and port selects of the slot
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        wr_select_next[b][p] = grant_next[p][b];
      end
      wr_en_next[b] = wr_select_next[b] != '0;
    end
  end

  // predict the next claims as this slot's moved on by four banks
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      predicted[(b + 4) % NUM_BANKS] = claim[b];
    end
  end

  // match the next slot early against the prediction
  // A port that keeps no early match leaves out its oldest word's bank when that bank is
  // unclaimed, since its late ask most likely wins it in this slot. An early match on the
  // word granted now is dropped in the next slot and blocks other ports.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      late_guess[p] = kept[p] ? '0 : open_banks[p] & ~claim & start[p] & ~(start[p] << 1);
      early_ask[p] = pick_bank(open_banks[p] & ~early_q[p] & ~predicted & ~late_guess[p], start[p]);
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [NUM_PORTS-1:0] askers;
      for (int p = 0; p < NUM_PORTS; p++) begin
        askers[p] = early_ask[p][b];
      end
      early_win[b] = pick_port(askers, early_pointer_q[b]);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      early_won[p] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        early_won[p] = early_won[p] | early_win[b][p];
      end
    end
  end

  // register grants and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid     <= '0;
      grant_bank      <= '0;
      bank_wr_en      <= '0;
      bank_wr_select  <= '0;
      early_q         <= '0;
      late_pointer_q  <= '0;
      early_pointer_q <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        grant_valid[p] <= grant_next[p] != '0;
        early_q[p]     <= early_won[p] ? early_ask[p] : '0;
      end
      grant_bank   <= grant_next;
      bank_wr_en   <= wr_en_next;
      bank_wr_select <= wr_select_next;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (late_win[b] != '0) begin
          late_pointer_q[b] <= above(late_win[b]);
        end
        if (early_win[b] != '0) begin
          early_pointer_q[b] <= above(early_win[b]);
        end
      end
    end
  end

endmodule
