// Bank arbiter and crossbar

module cmc_top_bank_arbiter (
  input          clk,
  input          rst_n,
  input  [3:0]   request,
  input  [179:0] port_request,
  input          credit_return,
  output [3:0]   grant,
  output         bank_valid,
  output [1:0]   bank_port,
  output [44:0]  bank_request
);

  // One credit per slot of the bank's input queue
  localparam [2:0] CREDITS = 3'd7;

  // Cycles after which a waiting head goes first
  localparam [2:0] WAIT_LIMIT = 3'd4;

  reg [2:0]  credits;
  reg        has_credit;
  reg [1:0]  first_port;
  reg [44:0] selected;

  reg [11:0] wait_count;
  reg [3:0]  last_grant;
  reg [3:0]  fresh;
  reg [3:0]  overdue;
  reg [3:0]  rotated;
  reg [3:0]  port_grant;

  wire [3:0] eligible;
  wire [3:0] urgent;
  wire [3:0] prompt;
  wire [3:0] contender;
  wire [3:0] winner;
  wire       send;
  wire [1:0] granted_port;
  wire [2:0] credits_next;

  integer p;

  // Sort the heads by how long each has waited for this bank
  always @(*) begin
    for (p = 0; p < 4; p = p + 1) begin
      fresh[p] = wait_count[3 * p +: 3] == 3'd0;
      overdue[p] = wait_count[3 * p +: 3] == WAIT_LIMIT;
    end
  end

  // Serve an overdue head first, then a fresh one, then any. A head that has
  // lost a cycle goes behind the fresh heads of other ports, so that under
  // full load it waits until their streams have moved past its bank instead
  // of pushing one of them out of step. The port served last is not fresh,
  // so ports that all wait for one bank still take turns.
  assign eligible = request & {4{has_credit}};
  assign urgent = eligible & overdue;
  assign prompt = eligible & fresh & ~last_grant;
  assign contender = (urgent != 4'd0) ? urgent : (prompt != 4'd0) ? prompt : eligible;

  // Round robin from first_port within that group
  always @(*) begin
    case (first_port)
      2'd0: rotated = contender;
      2'd1: rotated = {contender[0], contender[3:1]};
      2'd2: rotated = {contender[1:0], contender[3:2]};
      default: rotated = {contender[2:0], contender[3]};
    endcase
  end

  assign winner = rotated & (~rotated + 4'd1);

  always @(*) begin
    case (first_port)
      2'd0: port_grant = winner;
      2'd1: port_grant = {winner[2:0], winner[3]};
      2'd2: port_grant = {winner[1:0], winner[3:2]};
      default: port_grant = {winner[0], winner[3:1]};
    endcase
  end

  assign grant = port_grant;
  assign send = |eligible;
  assign granted_port = {grant[3] | grant[2], grant[3] | grant[1]};

  // Select the granted head
  always @(*) begin
    selected = 45'd0;
    for (p = 0; p < 4; p = p + 1)
      selected = selected | (port_request[45 * p +: 45] & {45{grant[p]}});
  end

  // Count the cycles that each head has waited, up to the limit
  always @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 12'd0;
      last_grant <= 4'd0;
    end else begin
      last_grant <= grant;
      for (p = 0; p < 4; p = p + 1) begin
        if (!request[p] || grant[p])
          wait_count[3 * p +: 3] <= 3'd0;
        else if (!overdue[p])
          wait_count[3 * p +: 3] <= wait_count[3 * p +: 3] + 3'd1;
      end
    end
  end

  // Count the bank's input queue slots
  assign credits_next = credits - {2'd0, send} + {2'd0, credit_return};

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
      has_credit <= 1'b1;
      first_port <= 2'd0;
    end else begin
      credits <= credits_next;
      has_credit <= (credits_next != 3'd0);
      if (send)
        first_port <= granted_port + 2'd1;
    end
  end

  assign bank_valid = send;
  assign bank_port = granted_port;
  assign bank_request = selected;

endmodule
