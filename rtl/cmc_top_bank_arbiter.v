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

  reg [2:0]  credits;
  reg        has_credit;
  reg [1:0]  first_port;
  reg [44:0] selected;

  reg [3:0]  rotated;
  reg [3:0]  port_grant;

  wire [3:0] eligible;
  wire [3:0] winner;
  wire       send;
  wire [1:0] granted_port;
  wire [2:0] credits_next;

  integer p;

  // Round robin from first_port among ports with a head for this bank
  assign eligible = request & {4{has_credit}};

  always @(*) begin
    case (first_port)
      2'd0: rotated = eligible;
      2'd1: rotated = {eligible[0], eligible[3:1]};
      2'd2: rotated = {eligible[1:0], eligible[3:2]};
      default: rotated = {eligible[2:0], eligible[3]};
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
