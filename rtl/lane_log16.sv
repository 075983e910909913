// ============================================================================
// lane_log16.sv : 16 log2 in Q6.4, two pipeline stages
// ============================================================================
module lane_log16 #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [9:0]       log_value,
  output logic             zero
);

  logic [WIDTH-1:0] value_q;
  logic [5:0]       top_q;
  logic [5:0]       lead_q;
  logic             zero_q;
  logic [5:0]       top;
  logic [5:0]       lead;
  logic [5:0]       fraction;
  logic [3:0]       table_value;

  // Leading one, and the zeros above it
  always_comb begin
    top  = '0;
    lead = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        top  = 6'(i);
        lead = 6'(WIDTH - 1 - i);
      end
    end
  end

  always_ff @(posedge clk) begin
    value_q <= value;
    top_q   <= top;
    lead_q  <= lead;
    zero_q  <= (value == '0);
  end

  // Six bits below the leading one
  assign fraction = 6'((value_q << lead_q) >> (WIDTH - 7));

  always_comb begin
    case (fraction)
      6'd0  : table_value = 4'd0;
      6'd1  : table_value = 4'd0;
      6'd2  : table_value = 4'd0;
      6'd3  : table_value = 4'd1;
      6'd4  : table_value = 4'd1;
      6'd5  : table_value = 4'd1;
      6'd6  : table_value = 4'd2;
      6'd7  : table_value = 4'd2;
      6'd8  : table_value = 4'd2;
      6'd9  : table_value = 4'd3;
      6'd10 : table_value = 4'd3;
      6'd11 : table_value = 4'd3;
      6'd12 : table_value = 4'd4;
      6'd13 : table_value = 4'd4;
      6'd14 : table_value = 4'd4;
      6'd15 : table_value = 4'd5;
      6'd16 : table_value = 4'd5;
      6'd17 : table_value = 4'd5;
      6'd18 : table_value = 4'd5;
      6'd19 : table_value = 4'd6;
      6'd20 : table_value = 4'd6;
      6'd21 : table_value = 4'd6;
      6'd22 : table_value = 4'd6;
      6'd23 : table_value = 4'd7;
      6'd24 : table_value = 4'd7;
      6'd25 : table_value = 4'd7;
      6'd26 : table_value = 4'd7;
      6'd27 : table_value = 4'd8;
      6'd28 : table_value = 4'd8;
      6'd29 : table_value = 4'd8;
      6'd30 : table_value = 4'd8;
      6'd31 : table_value = 4'd9;
      6'd32 : table_value = 4'd9;
      6'd33 : table_value = 4'd9;
      6'd34 : table_value = 4'd9;
      6'd35 : table_value = 4'd10;
      6'd36 : table_value = 4'd10;
      6'd37 : table_value = 4'd10;
      6'd38 : table_value = 4'd10;
      6'd39 : table_value = 4'd11;
      6'd40 : table_value = 4'd11;
      6'd41 : table_value = 4'd11;
      6'd42 : table_value = 4'd11;
      6'd43 : table_value = 4'd11;
      6'd44 : table_value = 4'd12;
      6'd45 : table_value = 4'd12;
      6'd46 : table_value = 4'd12;
      6'd47 : table_value = 4'd12;
      6'd48 : table_value = 4'd13;
      6'd49 : table_value = 4'd13;
      6'd50 : table_value = 4'd13;
      6'd51 : table_value = 4'd13;
      6'd52 : table_value = 4'd13;
      6'd53 : table_value = 4'd14;
      6'd54 : table_value = 4'd14;
      6'd55 : table_value = 4'd14;
      6'd56 : table_value = 4'd14;
      6'd57 : table_value = 4'd14;
      6'd58 : table_value = 4'd14;
      6'd59 : table_value = 4'd15;
      6'd60 : table_value = 4'd15;
      6'd61 : table_value = 4'd15;
      6'd62 : table_value = 4'd15;
      6'd63 : table_value = 4'd15;
      default : table_value = 4'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    log_value <= zero_q ? 10'd0 : {top_q, table_value};
    zero      <= zero_q;
  end

endmodule
