// ============================================================================
// sqm_carrier_nco.sv : carrier phase accumulator and cos/sin table
// ============================================================================

module sqm_carrier_nco (
  input  logic              rate_clk,
  input  logic              step_clk,
  input  logic              rst_n,

  // Context loads
  input  logic              phase_load,
  input  logic              restart,
  input  logic [31:0]       load_word,

  // Sample step
  input  logic              step,
  output logic [31:0]       carrier_phase,
  output logic signed [7:0] cos_value,
  output logic signed [7:0] sin_value
);

  // --------------------------------------------------------------------------
  // Phase accumulator
  // --------------------------------------------------------------------------

  // rate_clk runs only in a rate load
  logic [31:0] carrier_rate;

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_rate <= '0;
    end else begin
      carrier_rate <= load_word[31:0];
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase <= '0;
    end else if (phase_load) begin
      carrier_phase <= restart ? 32'd0 : load_word[31:0];
    end else if (step) begin
      carrier_phase <= carrier_phase + carrier_rate;
    end
  end

  // --------------------------------------------------------------------------
  // Table, 127 cos and 127 sin of 2 pi p / 64, rounded half away from zero
  // --------------------------------------------------------------------------

  logic [15:0] entry;

  always_comb begin
    case (carrier_phase[31:26])
      6'd0    : entry = { 8'sd127,    8'sd0};
      6'd1    : entry = { 8'sd126,   8'sd12};
      6'd2    : entry = { 8'sd125,   8'sd25};
      6'd3    : entry = { 8'sd122,   8'sd37};
      6'd4    : entry = { 8'sd117,   8'sd49};
      6'd5    : entry = { 8'sd112,   8'sd60};
      6'd6    : entry = { 8'sd106,   8'sd71};
      6'd7    : entry = {  8'sd98,   8'sd81};
      6'd8    : entry = {  8'sd90,   8'sd90};
      6'd9    : entry = {  8'sd81,   8'sd98};
      6'd10   : entry = {  8'sd71,  8'sd106};
      6'd11   : entry = {  8'sd60,  8'sd112};
      6'd12   : entry = {  8'sd49,  8'sd117};
      6'd13   : entry = {  8'sd37,  8'sd122};
      6'd14   : entry = {  8'sd25,  8'sd125};
      6'd15   : entry = {  8'sd12,  8'sd126};
      6'd16   : entry = {   8'sd0,  8'sd127};
      6'd17   : entry = { -8'sd12,  8'sd126};
      6'd18   : entry = { -8'sd25,  8'sd125};
      6'd19   : entry = { -8'sd37,  8'sd122};
      6'd20   : entry = { -8'sd49,  8'sd117};
      6'd21   : entry = { -8'sd60,  8'sd112};
      6'd22   : entry = { -8'sd71,  8'sd106};
      6'd23   : entry = { -8'sd81,   8'sd98};
      6'd24   : entry = { -8'sd90,   8'sd90};
      6'd25   : entry = { -8'sd98,   8'sd81};
      6'd26   : entry = {-8'sd106,   8'sd71};
      6'd27   : entry = {-8'sd112,   8'sd60};
      6'd28   : entry = {-8'sd117,   8'sd49};
      6'd29   : entry = {-8'sd122,   8'sd37};
      6'd30   : entry = {-8'sd125,   8'sd25};
      6'd31   : entry = {-8'sd126,   8'sd12};
      6'd32   : entry = {-8'sd127,    8'sd0};
      6'd33   : entry = {-8'sd126,  -8'sd12};
      6'd34   : entry = {-8'sd125,  -8'sd25};
      6'd35   : entry = {-8'sd122,  -8'sd37};
      6'd36   : entry = {-8'sd117,  -8'sd49};
      6'd37   : entry = {-8'sd112,  -8'sd60};
      6'd38   : entry = {-8'sd106,  -8'sd71};
      6'd39   : entry = { -8'sd98,  -8'sd81};
      6'd40   : entry = { -8'sd90,  -8'sd90};
      6'd41   : entry = { -8'sd81,  -8'sd98};
      6'd42   : entry = { -8'sd71, -8'sd106};
      6'd43   : entry = { -8'sd60, -8'sd112};
      6'd44   : entry = { -8'sd49, -8'sd117};
      6'd45   : entry = { -8'sd37, -8'sd122};
      6'd46   : entry = { -8'sd25, -8'sd125};
      6'd47   : entry = { -8'sd12, -8'sd126};
      6'd48   : entry = {   8'sd0, -8'sd127};
      6'd49   : entry = {  8'sd12, -8'sd126};
      6'd50   : entry = {  8'sd25, -8'sd125};
      6'd51   : entry = {  8'sd37, -8'sd122};
      6'd52   : entry = {  8'sd49, -8'sd117};
      6'd53   : entry = {  8'sd60, -8'sd112};
      6'd54   : entry = {  8'sd71, -8'sd106};
      6'd55   : entry = {  8'sd81,  -8'sd98};
      6'd56   : entry = {  8'sd90,  -8'sd90};
      6'd57   : entry = {  8'sd98,  -8'sd81};
      6'd58   : entry = { 8'sd106,  -8'sd71};
      6'd59   : entry = { 8'sd112,  -8'sd60};
      6'd60   : entry = { 8'sd117,  -8'sd49};
      6'd61   : entry = { 8'sd122,  -8'sd37};
      6'd62   : entry = { 8'sd125,  -8'sd25};
      6'd63   : entry = { 8'sd126,  -8'sd12};
    endcase
  end

  // Registered with the step, for the product stage
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_value <= '0;
      sin_value <= '0;
    end else begin
      cos_value <= entry[15:8];
      sin_value <= entry[7:0];
    end
  end

endmodule
