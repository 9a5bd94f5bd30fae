// Bank write arbiter
module qbm_bank_arbiter
  import qbm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_early_n,
  input  logic [NUM_BANKS-1:0]                claim,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] request,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] start,
  output logic [NUM_PORTS-1:0]                grant_valid,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0] grant_bank,
  output logic [NUM_BANKS-1:0]                bank_wr_en,
  output logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_wr_select
);

  // Copy the reset from the release a cycle ahead, beside this unit's flops.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_early_n;
  end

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
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] candidate;
  logic [NUM_BANKS-1:0]                candidate_mask;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] open_free;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] oldest_open;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] early_open;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] kept_bank;
  logic [NUM_PORTS-1:0]                kept;
  logic [NUM_BANKS-1:0]                kept_mask;
  logic [NUM_BANKS-1:0]                predicted;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] late_pick;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] late_ask;
  logic [NUM_PORTS-1:0]                guessed;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] early_pick;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] early_pick_guessed;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] early_ask;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] late_win;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] early_win;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] grant_next;
  logic [NUM_PORTS-1:0]                grant_valid_next;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] early_next;
  logic [NUM_BANKS-1:0]                wr_en_next;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] wr_select_next;

  // The dequeue claim arrives late in the cycle, so everything that does not
  // depend on it is formed first and the claim only masks.

  // drop the bank granted last cycle, its slot clears only now
  always_comb begin
    candidate_mask = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      open_banks[p] = request[p] & ~grant_bank[p];
      candidate[p] = early_q[p] & open_banks[p];
      candidate_mask = candidate_mask | candidate[p];
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      open_free[p] = open_banks[p] & ~candidate_mask;
      oldest_open[p] = open_banks[p] & start[p] & ~(start[p] << 1);
      early_open[p] = open_banks[p] & ~early_q[p];
    end
  end

  // keep early matches whose bank is not claimed
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      kept_bank[p] = candidate[p] & ~claim;
      kept[p] = kept_bank[p] != '0;
    end
    kept_mask = candidate_mask & ~claim;
  end

  // Match the other ports against the real claims. A port that keeps a match
  // asks for nothing more, which is applied after its pick.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      late_pick[p] = pick_bank(open_free[p] & ~claim, start[p]);
      late_ask[p] = kept[p] ? '0 : late_pick[p];
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [NUM_PORTS-1:0] askers;
      for (int p = 0; p < NUM_PORTS; p++) begin
        askers[p] = late_ask[p][b];
      end
      late_win[b] = pick_port(askers, late_pointer_q[b]);
    end
  end

  // Each port asks for one bank, so a bank's winner is granted that bank.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      grant_valid_next[p] = kept[p];
      for (int b = 0; b < NUM_BANKS; b++) begin
        grant_next[p][b] = kept_bank[p][b] | late_win[b][p];
        grant_valid_next[p] = grant_valid_next[p] | late_win[b][p];
      end
    end
  end

  // write enables and port selects of the slot
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        wr_select_next[b][p] = grant_next[p][b];
      end
      wr_en_next[b] = kept_mask[b] | (late_win[b] != '0);
    end
  end

  // predict the next claims as this slot's moved on by four banks
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      predicted[(b + 4) % NUM_BANKS] = claim[b];
    end
  end

  // Match the next slot early against the prediction.
  // A port that keeps no early match leaves out its oldest word's bank when that bank is
  // unclaimed, since its late ask most likely wins it in this slot. An early match on the
  // word granted now is dropped in the next slot and blocks other ports. Both picks are
  // made, and the claim and the kept match choose between them.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      early_pick[p] = pick_bank(early_open[p] & ~predicted, start[p]);
      early_pick_guessed[p] = pick_bank(early_open[p] & ~predicted & ~(oldest_open[p] & ~claim), start[p]);
      guessed[p] = ((oldest_open[p] & ~claim) != '0) & ~kept[p];
      early_ask[p] = guessed[p] ? early_pick_guessed[p] : early_pick[p];
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [NUM_PORTS-1:0] askers;
      for (int p = 0; p < NUM_PORTS; p++) begin
        askers[p] = early_ask[p][b];
      end
      early_win[b] = pick_port(askers, early_pointer_q[b]);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        early_next[p][b] = early_win[b][p];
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
      grant_valid    <= grant_valid_next;
      early_q        <= early_next;
      grant_bank     <= grant_next;
      bank_wr_en     <= wr_en_next;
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
