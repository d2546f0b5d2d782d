// Numerically controlled oscillator

module nco (
    input  logic               clk,
    input  logic               clear,
    input  logic [1:0]         q_phase,
    input  logic [31:0]        start_word,
    input  logic               load_valid,
    input  logic [1:0]         load_position,
    input  logic [31:0]        load_word,
    output logic signed [15:0] cosine,
    output logic signed [15:0] minus_sine
);

    logic [31:0] frequency;
    logic [31:0] phase;
    logic [9:0]  address;
    logic [7:0]  sine_index;
    logic [7:0]  cosine_index;
    logic [14:0] sine_level;
    logic [14:0] cosine_level;
    logic        sine_negative;
    logic        cosine_negative;

    // Load the word on the named clk_adc edge of the staging cycle
    always_ff @(posedge clk) begin
        if (load_valid && (q_phase == load_position)) begin
            frequency <= load_word;
        end else if (clear) begin
            frequency <= start_word;
        end
    end

    // Accumulate the phase
    always_ff @(posedge clk) begin
        if (clear) begin
            phase <= '0;
        end else begin
            phase <= phase + frequency;
        end
    end

    // Fold the address into the first quadrant
    assign address      = phase[31:22];
    assign sine_index   = address[8] ? ~address[7:0] : address[7:0];
    assign cosine_index = address[8] ? address[7:0] : ~address[7:0];

    always_ff @(posedge clk) begin
        if (clear) begin
            sine_level      <= '0;
            cosine_level    <= '0;
            sine_negative   <= 1'b0;
            cosine_negative <= 1'b0;
        end else begin
            sine_level      <= sine_magnitude(sine_index);
            cosine_level    <= sine_magnitude(cosine_index);
            sine_negative   <= address[9];
            cosine_negative <= address[9] ^ address[8];
        end
    end

    // Apply the signs
    always_ff @(posedge clk) begin
        if (clear) begin
            cosine     <= '0;
            minus_sine <= '0;
        end else begin
            cosine     <= cosine_negative ? -16'(cosine_level) : 16'(cosine_level);
            minus_sine <= sine_negative ? 16'(sine_level) : -16'(sine_level);
        end
    end

    // Quarter-wave sine table
    function automatic logic [14:0] sine_magnitude(input logic [7:0] index);
        case (index)
            8'd0: sine_magnitude = 15'd101;
            8'd1: sine_magnitude = 15'd302;
            8'd2: sine_magnitude = 15'd503;
            8'd3: sine_magnitude = 15'd704;
            8'd4: sine_magnitude = 15'd905;
            8'd5: sine_magnitude = 15'd1106;
            8'd6: sine_magnitude = 15'd1307;
            8'd7: sine_magnitude = 15'd1507;
            8'd8: sine_magnitude = 15'd1708;
            8'd9: sine_magnitude = 15'd1909;
            8'd10: sine_magnitude = 15'd2110;
            8'd11: sine_magnitude = 15'd2310;
            8'd12: sine_magnitude = 15'd2511;
            8'd13: sine_magnitude = 15'd2711;
            8'd14: sine_magnitude = 15'd2911;
            8'd15: sine_magnitude = 15'd3112;
            8'd16: sine_magnitude = 15'd3312;
            8'd17: sine_magnitude = 15'd3512;
            8'd18: sine_magnitude = 15'd3712;
            8'd19: sine_magnitude = 15'd3911;
            8'd20: sine_magnitude = 15'd4111;
            8'd21: sine_magnitude = 15'd4310;
            8'd22: sine_magnitude = 15'd4509;
            8'd23: sine_magnitude = 15'd4708;
            8'd24: sine_magnitude = 15'd4907;
            8'd25: sine_magnitude = 15'd5106;
            8'd26: sine_magnitude = 15'd5305;
            8'd27: sine_magnitude = 15'd5503;
            8'd28: sine_magnitude = 15'd5701;
            8'd29: sine_magnitude = 15'd5899;
            8'd30: sine_magnitude = 15'd6096;
            8'd31: sine_magnitude = 15'd6294;
            8'd32: sine_magnitude = 15'd6491;
            8'd33: sine_magnitude = 15'd6688;
            8'd34: sine_magnitude = 15'd6885;
            8'd35: sine_magnitude = 15'd7081;
            8'd36: sine_magnitude = 15'd7277;
            8'd37: sine_magnitude = 15'd7473;
            8'd38: sine_magnitude = 15'd7669;
            8'd39: sine_magnitude = 15'd7864;
            8'd40: sine_magnitude = 15'd8059;
            8'd41: sine_magnitude = 15'd8254;
            8'd42: sine_magnitude = 15'd8448;
            8'd43: sine_magnitude = 15'd8642;
            8'd44: sine_magnitude = 15'd8836;
            8'd45: sine_magnitude = 15'd9030;
            8'd46: sine_magnitude = 15'd9223;
            8'd47: sine_magnitude = 15'd9416;
            8'd48: sine_magnitude = 15'd9608;
            8'd49: sine_magnitude = 15'd9800;
            8'd50: sine_magnitude = 15'd9992;
            8'd51: sine_magnitude = 15'd10183;
            8'd52: sine_magnitude = 15'd10374;
            8'd53: sine_magnitude = 15'd10564;
            8'd54: sine_magnitude = 15'd10754;
            8'd55: sine_magnitude = 15'd10944;
            8'd56: sine_magnitude = 15'd11133;
            8'd57: sine_magnitude = 15'd11322;
            8'd58: sine_magnitude = 15'd11511;
            8'd59: sine_magnitude = 15'd11699;
            8'd60: sine_magnitude = 15'd11886;
            8'd61: sine_magnitude = 15'd12074;
            8'd62: sine_magnitude = 15'd12260;
            8'd63: sine_magnitude = 15'd12446;
            8'd64: sine_magnitude = 15'd12632;
            8'd65: sine_magnitude = 15'd12817;
            8'd66: sine_magnitude = 15'd13002;
            8'd67: sine_magnitude = 15'd13187;
            8'd68: sine_magnitude = 15'd13370;
            8'd69: sine_magnitude = 15'd13554;
            8'd70: sine_magnitude = 15'd13736;
            8'd71: sine_magnitude = 15'd13919;
            8'd72: sine_magnitude = 15'd14101;
            8'd73: sine_magnitude = 15'd14282;
            8'd74: sine_magnitude = 15'd14462;
            8'd75: sine_magnitude = 15'd14643;
            8'd76: sine_magnitude = 15'd14822;
            8'd77: sine_magnitude = 15'd15001;
            8'd78: sine_magnitude = 15'd15180;
            8'd79: sine_magnitude = 15'd15358;
            8'd80: sine_magnitude = 15'd15535;
            8'd81: sine_magnitude = 15'd15712;
            8'd82: sine_magnitude = 15'd15888;
            8'd83: sine_magnitude = 15'd16063;
            8'd84: sine_magnitude = 15'd16238;
            8'd85: sine_magnitude = 15'd16413;
            8'd86: sine_magnitude = 15'd16586;
            8'd87: sine_magnitude = 15'd16759;
            8'd88: sine_magnitude = 15'd16932;
            8'd89: sine_magnitude = 15'd17104;
            8'd90: sine_magnitude = 15'd17275;
            8'd91: sine_magnitude = 15'd17445;
            8'd92: sine_magnitude = 15'd17615;
            8'd93: sine_magnitude = 15'd17784;
            8'd94: sine_magnitude = 15'd17953;
            8'd95: sine_magnitude = 15'd18121;
            8'd96: sine_magnitude = 15'd18288;
            8'd97: sine_magnitude = 15'd18454;
            8'd98: sine_magnitude = 15'd18620;
            8'd99: sine_magnitude = 15'd18785;
            8'd100: sine_magnitude = 15'd18950;
            8'd101: sine_magnitude = 15'd19113;
            8'd102: sine_magnitude = 15'd19276;
            8'd103: sine_magnitude = 15'd19438;
            8'd104: sine_magnitude = 15'd19600;
            8'd105: sine_magnitude = 15'd19761;
            8'd106: sine_magnitude = 15'd19921;
            8'd107: sine_magnitude = 15'd20080;
            8'd108: sine_magnitude = 15'd20238;
            8'd109: sine_magnitude = 15'd20396;
            8'd110: sine_magnitude = 15'd20553;
            8'd111: sine_magnitude = 15'd20709;
            8'd112: sine_magnitude = 15'd20865;
            8'd113: sine_magnitude = 15'd21019;
            8'd114: sine_magnitude = 15'd21173;
            8'd115: sine_magnitude = 15'd21326;
            8'd116: sine_magnitude = 15'd21479;
            8'd117: sine_magnitude = 15'd21630;
            8'd118: sine_magnitude = 15'd21781;
            8'd119: sine_magnitude = 15'd21930;
            8'd120: sine_magnitude = 15'd22079;
            8'd121: sine_magnitude = 15'd22227;
            8'd122: sine_magnitude = 15'd22375;
            8'd123: sine_magnitude = 15'd22521;
            8'd124: sine_magnitude = 15'd22667;
            8'd125: sine_magnitude = 15'd22812;
            8'd126: sine_magnitude = 15'd22956;
            8'd127: sine_magnitude = 15'd23099;
            8'd128: sine_magnitude = 15'd23241;
            8'd129: sine_magnitude = 15'd23382;
            8'd130: sine_magnitude = 15'd23522;
            8'd131: sine_magnitude = 15'd23662;
            8'd132: sine_magnitude = 15'd23801;
            8'd133: sine_magnitude = 15'd23938;
            8'd134: sine_magnitude = 15'd24075;
            8'd135: sine_magnitude = 15'd24211;
            8'd136: sine_magnitude = 15'd24346;
            8'd137: sine_magnitude = 15'd24480;
            8'd138: sine_magnitude = 15'd24613;
            8'd139: sine_magnitude = 15'd24746;
            8'd140: sine_magnitude = 15'd24877;
            8'd141: sine_magnitude = 15'd25007;
            8'd142: sine_magnitude = 15'd25137;
            8'd143: sine_magnitude = 15'd25265;
            8'd144: sine_magnitude = 15'd25393;
            8'd145: sine_magnitude = 15'd25519;
            8'd146: sine_magnitude = 15'd25645;
            8'd147: sine_magnitude = 15'd25770;
            8'd148: sine_magnitude = 15'd25893;
            8'd149: sine_magnitude = 15'd26016;
            8'd150: sine_magnitude = 15'd26138;
            8'd151: sine_magnitude = 15'd26259;
            8'd152: sine_magnitude = 15'd26378;
            8'd153: sine_magnitude = 15'd26497;
            8'd154: sine_magnitude = 15'd26615;
            8'd155: sine_magnitude = 15'd26732;
            8'd156: sine_magnitude = 15'd26848;
            8'd157: sine_magnitude = 15'd26962;
            8'd158: sine_magnitude = 15'd27076;
            8'd159: sine_magnitude = 15'd27189;
            8'd160: sine_magnitude = 15'd27300;
            8'd161: sine_magnitude = 15'd27411;
            8'd162: sine_magnitude = 15'd27521;
            8'd163: sine_magnitude = 15'd27629;
            8'd164: sine_magnitude = 15'd27737;
            8'd165: sine_magnitude = 15'd27843;
            8'd166: sine_magnitude = 15'd27949;
            8'd167: sine_magnitude = 15'd28053;
            8'd168: sine_magnitude = 15'd28157;
            8'd169: sine_magnitude = 15'd28259;
            8'd170: sine_magnitude = 15'd28360;
            8'd171: sine_magnitude = 15'd28460;
            8'd172: sine_magnitude = 15'd28560;
            8'd173: sine_magnitude = 15'd28658;
            8'd174: sine_magnitude = 15'd28755;
            8'd175: sine_magnitude = 15'd28850;
            8'd176: sine_magnitude = 15'd28945;
            8'd177: sine_magnitude = 15'd29039;
            8'd178: sine_magnitude = 15'd29131;
            8'd179: sine_magnitude = 15'd29223;
            8'd180: sine_magnitude = 15'd29313;
            8'd181: sine_magnitude = 15'd29403;
            8'd182: sine_magnitude = 15'd29491;
            8'd183: sine_magnitude = 15'd29578;
            8'd184: sine_magnitude = 15'd29664;
            8'd185: sine_magnitude = 15'd29749;
            8'd186: sine_magnitude = 15'd29832;
            8'd187: sine_magnitude = 15'd29915;
            8'd188: sine_magnitude = 15'd29997;
            8'd189: sine_magnitude = 15'd30077;
            8'd190: sine_magnitude = 15'd30156;
            8'd191: sine_magnitude = 15'd30234;
            8'd192: sine_magnitude = 15'd30311;
            8'd193: sine_magnitude = 15'd30387;
            8'd194: sine_magnitude = 15'd30462;
            8'd195: sine_magnitude = 15'd30535;
            8'd196: sine_magnitude = 15'd30607;
            8'd197: sine_magnitude = 15'd30679;
            8'd198: sine_magnitude = 15'd30749;
            8'd199: sine_magnitude = 15'd30818;
            8'd200: sine_magnitude = 15'd30885;
            8'd201: sine_magnitude = 15'd30952;
            8'd202: sine_magnitude = 15'd31017;
            8'd203: sine_magnitude = 15'd31082;
            8'd204: sine_magnitude = 15'd31145;
            8'd205: sine_magnitude = 15'd31206;
            8'd206: sine_magnitude = 15'd31267;
            8'd207: sine_magnitude = 15'd31327;
            8'd208: sine_magnitude = 15'd31385;
            8'd209: sine_magnitude = 15'd31442;
            8'd210: sine_magnitude = 15'd31498;
            8'd211: sine_magnitude = 15'd31553;
            8'd212: sine_magnitude = 15'd31607;
            8'd213: sine_magnitude = 15'd31659;
            8'd214: sine_magnitude = 15'd31710;
            8'd215: sine_magnitude = 15'd31760;
            8'd216: sine_magnitude = 15'd31809;
            8'd217: sine_magnitude = 15'd31857;
            8'd218: sine_magnitude = 15'd31903;
            8'd219: sine_magnitude = 15'd31949;
            8'd220: sine_magnitude = 15'd31993;
            8'd221: sine_magnitude = 15'd32036;
            8'd222: sine_magnitude = 15'd32077;
            8'd223: sine_magnitude = 15'd32118;
            8'd224: sine_magnitude = 15'd32157;
            8'd225: sine_magnitude = 15'd32195;
            8'd226: sine_magnitude = 15'd32232;
            8'd227: sine_magnitude = 15'd32267;
            8'd228: sine_magnitude = 15'd32302;
            8'd229: sine_magnitude = 15'd32335;
            8'd230: sine_magnitude = 15'd32367;
            8'd231: sine_magnitude = 15'd32397;
            8'd232: sine_magnitude = 15'd32427;
            8'd233: sine_magnitude = 15'd32455;
            8'd234: sine_magnitude = 15'd32482;
            8'd235: sine_magnitude = 15'd32508;
            8'd236: sine_magnitude = 15'd32533;
            8'd237: sine_magnitude = 15'd32556;
            8'd238: sine_magnitude = 15'd32578;
            8'd239: sine_magnitude = 15'd32599;
            8'd240: sine_magnitude = 15'd32619;
            8'd241: sine_magnitude = 15'd32637;
            8'd242: sine_magnitude = 15'd32655;
            8'd243: sine_magnitude = 15'd32671;
            8'd244: sine_magnitude = 15'd32685;
            8'd245: sine_magnitude = 15'd32699;
            8'd246: sine_magnitude = 15'd32711;
            8'd247: sine_magnitude = 15'd32722;
            8'd248: sine_magnitude = 15'd32732;
            8'd249: sine_magnitude = 15'd32741;
            8'd250: sine_magnitude = 15'd32748;
            8'd251: sine_magnitude = 15'd32755;
            8'd252: sine_magnitude = 15'd32759;
            8'd253: sine_magnitude = 15'd32763;
            8'd254: sine_magnitude = 15'd32766;
            8'd255: sine_magnitude = 15'd32767;
            default: sine_magnitude = 15'd0;
        endcase
    endfunction

endmodule
