// ============================================================================
// sincos_table.sv - quarter-wave sine pairs, written by scripts/gen_sincos_table.py
// ============================================================================

module sincos_table (
  input  logic [6:0] index,
  output logic [8:0] rising,
  output logic [8:0] falling
);

  always_comb begin
    case (index)
      7'd0   : {rising, falling} = {9'd2, 9'd511};
      7'd1   : {rising, falling} = {9'd5, 9'd511};
      7'd2   : {rising, falling} = {9'd8, 9'd511};
      7'd3   : {rising, falling} = {9'd11, 9'd511};
      7'd4   : {rising, falling} = {9'd14, 9'd511};
      7'd5   : {rising, falling} = {9'd17, 9'd511};
      7'd6   : {rising, falling} = {9'd20, 9'd511};
      7'd7   : {rising, falling} = {9'd24, 9'd510};
      7'd8   : {rising, falling} = {9'd27, 9'd510};
      7'd9   : {rising, falling} = {9'd30, 9'd510};
      7'd10  : {rising, falling} = {9'd33, 9'd510};
      7'd11  : {rising, falling} = {9'd36, 9'd510};
      7'd12  : {rising, falling} = {9'd39, 9'd509};
      7'd13  : {rising, falling} = {9'd42, 9'd509};
      7'd14  : {rising, falling} = {9'd45, 9'd509};
      7'd15  : {rising, falling} = {9'd49, 9'd509};
      7'd16  : {rising, falling} = {9'd52, 9'd508};
      7'd17  : {rising, falling} = {9'd55, 9'd508};
      7'd18  : {rising, falling} = {9'd58, 9'd508};
      7'd19  : {rising, falling} = {9'd61, 9'd507};
      7'd20  : {rising, falling} = {9'd64, 9'd507};
      7'd21  : {rising, falling} = {9'd67, 9'd507};
      7'd22  : {rising, falling} = {9'd70, 9'd506};
      7'd23  : {rising, falling} = {9'd73, 9'd506};
      7'd24  : {rising, falling} = {9'd77, 9'd505};
      7'd25  : {rising, falling} = {9'd80, 9'd505};
      7'd26  : {rising, falling} = {9'd83, 9'd504};
      7'd27  : {rising, falling} = {9'd86, 9'd504};
      7'd28  : {rising, falling} = {9'd89, 9'd503};
      7'd29  : {rising, falling} = {9'd92, 9'd503};
      7'd30  : {rising, falling} = {9'd95, 9'd502};
      7'd31  : {rising, falling} = {9'd98, 9'd501};
      7'd32  : {rising, falling} = {9'd101, 9'd501};
      7'd33  : {rising, falling} = {9'd104, 9'd500};
      7'd34  : {rising, falling} = {9'd107, 9'd500};
      7'd35  : {rising, falling} = {9'd110, 9'd499};
      7'd36  : {rising, falling} = {9'd113, 9'd498};
      7'd37  : {rising, falling} = {9'd117, 9'd498};
      7'd38  : {rising, falling} = {9'd120, 9'd497};
      7'd39  : {rising, falling} = {9'd123, 9'd496};
      7'd40  : {rising, falling} = {9'd126, 9'd495};
      7'd41  : {rising, falling} = {9'd129, 9'd495};
      7'd42  : {rising, falling} = {9'd132, 9'd494};
      7'd43  : {rising, falling} = {9'd135, 9'd493};
      7'd44  : {rising, falling} = {9'd138, 9'd492};
      7'd45  : {rising, falling} = {9'd141, 9'd491};
      7'd46  : {rising, falling} = {9'd144, 9'd490};
      7'd47  : {rising, falling} = {9'd147, 9'd489};
      7'd48  : {rising, falling} = {9'd150, 9'd489};
      7'd49  : {rising, falling} = {9'd153, 9'd488};
      7'd50  : {rising, falling} = {9'd156, 9'd487};
      7'd51  : {rising, falling} = {9'd159, 9'd486};
      7'd52  : {rising, falling} = {9'd162, 9'd485};
      7'd53  : {rising, falling} = {9'd165, 9'd484};
      7'd54  : {rising, falling} = {9'd168, 9'd483};
      7'd55  : {rising, falling} = {9'd171, 9'd482};
      7'd56  : {rising, falling} = {9'd174, 9'd481};
      7'd57  : {rising, falling} = {9'd177, 9'd480};
      7'd58  : {rising, falling} = {9'd180, 9'd478};
      7'd59  : {rising, falling} = {9'd182, 9'd477};
      7'd60  : {rising, falling} = {9'd185, 9'd476};
      7'd61  : {rising, falling} = {9'd188, 9'd475};
      7'd62  : {rising, falling} = {9'd191, 9'd474};
      7'd63  : {rising, falling} = {9'd194, 9'd473};
      7'd64  : {rising, falling} = {9'd197, 9'd472};
      7'd65  : {rising, falling} = {9'd200, 9'd470};
      7'd66  : {rising, falling} = {9'd203, 9'd469};
      7'd67  : {rising, falling} = {9'd206, 9'd468};
      7'd68  : {rising, falling} = {9'd209, 9'd467};
      7'd69  : {rising, falling} = {9'd211, 9'd465};
      7'd70  : {rising, falling} = {9'd214, 9'd464};
      7'd71  : {rising, falling} = {9'd217, 9'd463};
      7'd72  : {rising, falling} = {9'd220, 9'd461};
      7'd73  : {rising, falling} = {9'd223, 9'd460};
      7'd74  : {rising, falling} = {9'd226, 9'd459};
      7'd75  : {rising, falling} = {9'd228, 9'd457};
      7'd76  : {rising, falling} = {9'd231, 9'd456};
      7'd77  : {rising, falling} = {9'd234, 9'd454};
      7'd78  : {rising, falling} = {9'd237, 9'd453};
      7'd79  : {rising, falling} = {9'd239, 9'd451};
      7'd80  : {rising, falling} = {9'd242, 9'd450};
      7'd81  : {rising, falling} = {9'd245, 9'd448};
      7'd82  : {rising, falling} = {9'd248, 9'd447};
      7'd83  : {rising, falling} = {9'd251, 9'd445};
      7'd84  : {rising, falling} = {9'd253, 9'd444};
      7'd85  : {rising, falling} = {9'd256, 9'd442};
      7'd86  : {rising, falling} = {9'd259, 9'd441};
      7'd87  : {rising, falling} = {9'd261, 9'd439};
      7'd88  : {rising, falling} = {9'd264, 9'd437};
      7'd89  : {rising, falling} = {9'd267, 9'd436};
      7'd90  : {rising, falling} = {9'd269, 9'd434};
      7'd91  : {rising, falling} = {9'd272, 9'd433};
      7'd92  : {rising, falling} = {9'd275, 9'd431};
      7'd93  : {rising, falling} = {9'd277, 9'd429};
      7'd94  : {rising, falling} = {9'd280, 9'd427};
      7'd95  : {rising, falling} = {9'd283, 9'd426};
      7'd96  : {rising, falling} = {9'd285, 9'd424};
      7'd97  : {rising, falling} = {9'd288, 9'd422};
      7'd98  : {rising, falling} = {9'd290, 9'd420};
      7'd99  : {rising, falling} = {9'd293, 9'd419};
      7'd100 : {rising, falling} = {9'd296, 9'd417};
      7'd101 : {rising, falling} = {9'd298, 9'd415};
      7'd102 : {rising, falling} = {9'd301, 9'd413};
      7'd103 : {rising, falling} = {9'd303, 9'd411};
      7'd104 : {rising, falling} = {9'd306, 9'd410};
      7'd105 : {rising, falling} = {9'd308, 9'd408};
      7'd106 : {rising, falling} = {9'd311, 9'd406};
      7'd107 : {rising, falling} = {9'd313, 9'd404};
      7'd108 : {rising, falling} = {9'd316, 9'd402};
      7'd109 : {rising, falling} = {9'd318, 9'd400};
      7'd110 : {rising, falling} = {9'd321, 9'd398};
      7'd111 : {rising, falling} = {9'd323, 9'd396};
      7'd112 : {rising, falling} = {9'd325, 9'd394};
      7'd113 : {rising, falling} = {9'd328, 9'd392};
      7'd114 : {rising, falling} = {9'd330, 9'd390};
      7'd115 : {rising, falling} = {9'd333, 9'd388};
      7'd116 : {rising, falling} = {9'd335, 9'd386};
      7'd117 : {rising, falling} = {9'd337, 9'd384};
      7'd118 : {rising, falling} = {9'd340, 9'd382};
      7'd119 : {rising, falling} = {9'd342, 9'd380};
      7'd120 : {rising, falling} = {9'd344, 9'd378};
      7'd121 : {rising, falling} = {9'd347, 9'd375};
      7'd122 : {rising, falling} = {9'd349, 9'd373};
      7'd123 : {rising, falling} = {9'd351, 9'd371};
      7'd124 : {rising, falling} = {9'd353, 9'd369};
      7'd125 : {rising, falling} = {9'd356, 9'd367};
      7'd126 : {rising, falling} = {9'd358, 9'd365};
      7'd127 : {rising, falling} = {9'd360, 9'd362};
    endcase
  end

endmodule
