module efe_dec_shift_rom (
  input [4:0] column,
  output reg [23:0] shifts
);

  // layer 3 in the top six bits, layer 0 in the bottom six
  always @(*) begin
    case (column)
      5'd0: shifts = {6'd15, 6'd63, 6'd61, 6'd0};
      5'd1: shifts = {6'd59, 6'd3, 6'd24, 6'd0};
      5'd2: shifts = {6'd42, 6'd31, 6'd5, 6'd0};
      5'd3: shifts = {6'd29, 6'd49, 6'd39, 6'd0};
      5'd4: shifts = {6'd32, 6'd42, 6'd36, 6'd0};
      5'd5: shifts = {6'd2, 6'd6, 6'd3, 6'd0};
      5'd6: shifts = {6'd21, 6'd18, 6'd63, 6'd0};
      5'd7: shifts = {6'd28, 6'd60, 6'd13, 6'd0};
      5'd8: shifts = {6'd41, 6'd48, 6'd43, 6'd0};
      5'd9: shifts = {6'd1, 6'd24, 6'd8, 6'd0};
      5'd10: shifts = {6'd22, 6'd2, 6'd53, 6'd0};
      5'd11: shifts = {6'd56, 6'd19, 6'd11, 6'd0};
      5'd12: shifts = {6'd3, 6'd17, 6'd2, 6'd0};
      5'd13: shifts = {6'd48, 6'd20, 6'd54, 6'd0};
      5'd14: shifts = {6'd6, 6'd30, 6'd29, 6'd0};
      5'd15: shifts = {6'd13, 6'd47, 6'd57, 6'd0};
      5'd16: shifts = {6'd50, 6'd45, 6'd10, 6'd0};
      5'd17: shifts = {6'd30, 6'd22, 6'd58, 6'd0};
      5'd18: shifts = {6'd63, 6'd38, 6'd46, 6'd0};
      5'd19: shifts = {6'd11, 6'd41, 6'd50, 6'd0};
      5'd20: shifts = {6'd14, 6'd59, 6'd6, 6'd0};
      5'd21: shifts = {6'd9, 6'd26, 6'd4, 6'd0};
      5'd22: shifts = {6'd12, 6'd62, 6'd26, 6'd0};
      5'd23: shifts = {6'd8, 6'd50, 6'd17, 6'd0};
      default: shifts = 24'd0;
    endcase
  end

endmodule
