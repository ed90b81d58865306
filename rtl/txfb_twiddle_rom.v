module txfb_twiddle_rom (
  input  wire [6:0]  index,
  output reg  [63:0] twiddle
);

  // entry = {second, first}, each {q15(-sin), q15(cos)}
  //   0-31:  pre-twiddle n = 2w, 2w+1
  //   32-63: post-twiddle k = 2w, 2w+1
  //   64-79: stage e = 2i, 2i+1 (first stage)
  //   80-95: stage e = 2i, both butterflies (later stages)
  always @(*) begin
    case (index)
      7'd0: twiddle = 64'hfc137ff1ff377fff;
      7'd1: twiddle = 64'hf5cd7f98f8ef7fce;
      7'd2: twiddle = 64'hef8d7ef0f2ac7f4e;
      7'd3: twiddle = 64'he9587dfbec717e7f;
      7'd4: twiddle = 64'he3307cb7e6427d63;
      7'd5: twiddle = 64'hdd1b7b27e0237bf9;
      7'd6: twiddle = 64'hd71b794ada187a42;
      7'd7: twiddle = 64'hd1347723d4247840;
      7'd8: twiddle = 64'hcb6974b3ce4b75f4;
      7'd9: twiddle = 64'hc5c071fac890735f;
      7'd10: twiddle = 64'hc03a6efbc2f87083;
      7'd11: twiddle = 64'hbadc6bb8bd866d62;
      7'd12: twiddle = 64'hb5a86832b83c69fd;
      7'd13: twiddle = 64'hb0a2646cb31f6657;
      7'd14: twiddle = 64'habcd6068ae316272;
      7'd15: twiddle = 64'ha72c5c29a9765e50;
      7'd16: twiddle = 64'ha2c257b1a4f059f4;
      7'd17: twiddle = 64'h9e915303a0a25560;
      7'd18: twiddle = 64'h9a9c4e219c8f5098;
      7'd19: twiddle = 64'h96e6490f98b94b9e;
      7'd20: twiddle = 64'h937143d195234675;
      7'd21: twiddle = 64'h903e3e6891cf4121;
      7'd22: twiddle = 64'h8d5138d98ebf3ba5;
      7'd23: twiddle = 64'h8aaa33278bf53604;
      7'd24: twiddle = 64'h884c2d5589723042;
      7'd25: twiddle = 64'h8637276887382a62;
      7'd26: twiddle = 64'h846e216285492467;
      7'd27: twiddle = 64'h82f11b4783a61e57;
      7'd28: twiddle = 64'h81c1151c824f1833;
      7'd29: twiddle = 64'h80de0ee481461201;
      7'd30: twiddle = 64'h804b08a2808b0bc4;
      7'd31: twiddle = 64'h8006025b801e057f;
      7'd32: twiddle = 64'hfcdc7ff600007fff;
      7'd33: twiddle = 64'hf6957fa7f9b87fd9;
      7'd34: twiddle = 64'hf0557f0af3747f62;
      7'd35: twiddle = 64'hea1e7e1eed387e9d;
      7'd36: twiddle = 64'he3f47ce4e7077d8a;
      7'd37: twiddle = 64'hdddc7b5de0e67c2a;
      7'd38: twiddle = 64'hd7d9798adad87a7d;
      7'd39: twiddle = 64'hd1ef776cd4e17885;
      7'd40: twiddle = 64'hcc217505cf047642;
      7'd41: twiddle = 64'hc6737255c94673b6;
      7'd42: twiddle = 64'hc0e96f5fc3a970e3;
      7'd43: twiddle = 64'hbb856c24be326dca;
      7'd44: twiddle = 64'hb64c68a7b8e36a6e;
      7'd45: twiddle = 64'hb14064e9b3c066d0;
      7'd46: twiddle = 64'hac6560ecaecc62f2;
      7'd47: twiddle = 64'ha7bd5cb4aa0a5ed7;
      7'd48: twiddle = 64'ha34c5843a57e5a82;
      7'd49: twiddle = 64'h9f14539ba12955f6;
      7'd50: twiddle = 64'h9b174ec09d0e5134;
      7'd51: twiddle = 64'h975949b499304c40;
      7'd52: twiddle = 64'h93dc447b9592471d;
      7'd53: twiddle = 64'h90a13f17923641ce;
      7'd54: twiddle = 64'h8dab398d8f1d3c57;
      7'd55: twiddle = 64'h8afb33df8c4a36ba;
      7'd56: twiddle = 64'h88942e1189be30fc;
      7'd57: twiddle = 64'h86762827877b2b1f;
      7'd58: twiddle = 64'h84a3222485832528;
      7'd59: twiddle = 64'h831c1c0c83d61f1a;
      7'd60: twiddle = 64'h81e215e2827618f9;
      7'd61: twiddle = 64'h80f60fab816312c8;
      7'd62: twiddle = 64'h8059096b809e0c8c;
      7'd63: twiddle = 64'h800a032480270648;
      7'd64: twiddle = 64'hf3747f6200007fff;
      7'd65: twiddle = 64'hdad87a7de7077d8a;
      7'd66: twiddle = 64'hc3a970e3cf047642;
      7'd67: twiddle = 64'haecc62f2b8e36a6e;
      7'd68: twiddle = 64'h9d0e5134a57e5a82;
      7'd69: twiddle = 64'h8f1d3c579592471d;
      7'd70: twiddle = 64'h8583252889be30fc;
      7'd71: twiddle = 64'h809e0c8c827618f9;
      7'd72: twiddle = 64'h809ef37480000000;
      7'd73: twiddle = 64'h8583dad88276e707;
      7'd74: twiddle = 64'h8f1dc3a989becf04;
      7'd75: twiddle = 64'h9d0eaecc9592b8e3;
      7'd76: twiddle = 64'haecc9d0ea57ea57e;
      7'd77: twiddle = 64'hc3a98f1db8e39592;
      7'd78: twiddle = 64'hdad88583cf0489be;
      7'd79: twiddle = 64'hf374809ee7078276;
      7'd80: twiddle = 64'h00007fff00007fff;
      7'd81: twiddle = 64'he7077d8ae7077d8a;
      7'd82: twiddle = 64'hcf047642cf047642;
      7'd83: twiddle = 64'hb8e36a6eb8e36a6e;
      7'd84: twiddle = 64'ha57e5a82a57e5a82;
      7'd85: twiddle = 64'h9592471d9592471d;
      7'd86: twiddle = 64'h89be30fc89be30fc;
      7'd87: twiddle = 64'h827618f9827618f9;
      7'd88: twiddle = 64'h8000000080000000;
      7'd89: twiddle = 64'h8276e7078276e707;
      7'd90: twiddle = 64'h89becf0489becf04;
      7'd91: twiddle = 64'h9592b8e39592b8e3;
      7'd92: twiddle = 64'ha57ea57ea57ea57e;
      7'd93: twiddle = 64'hb8e39592b8e39592;
      7'd94: twiddle = 64'hcf0489becf0489be;
      7'd95: twiddle = 64'he7078276e7078276;
      default: twiddle = 64'h0000000000000000;
    endcase
  end

endmodule
