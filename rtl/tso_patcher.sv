module tso_patcher (
  input  logic          clk,
  input  logic          rst,
  input  logic          in_valid,
  input  logic [1023:0] template,
  input  logic [7:0]    hlen,
  input  logic [1:0]    vlan,
  input  logic          ipv6,
  input  logic [1:0]    mode,
  input  logic [5:0]    coff,
  input  logic [3:0]    pver,
  input  logic [31:0]   seq,
  input  logic [15:0]   ipid,
  input  logic [47:0]   iv,
  input  logic [31:0]   spi,
  input  logic [13:0]   plen,
  input  logic          first,
  input  logic          last,
  output logic          out_valid,
  output logic [1151:0] header,
  output logic [7:0]    hlen_out
);

  localparam logic [1:0] MODE_PSP = 2'd2;

  logic psp;
  logic [127:0][7:0] template_bytes;
  logic [127:0][7:0] kept;
  logic [15:0][7:0] psp_header;
  logic [143:0][7:0] shifted;
  logic [15:0] old_length;
  logic [15:0] old_id;
  logic [15:0] old_checksum;
  logic [15:0] ip_adjust;
  logic [15:0] udp_adjust;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [31:0] checksum_csa;
  logic [31:0] checksum_part;
  logic [7:0] flag_keep;

  logic valid_q;
  logic psp_q;
  logic [1:0] vlan_q;
  logic ipv6_q;
  logic [143:0][7:0] shifted_q;
  logic [15:0] ip_length_q;
  logic [15:0] udp_length_q;
  logic [31:0] checksum_part_q;
  logic [15:0] ipid_q;
  logic [31:0] seq_q;
  logic [7:0] flag_keep_q;
  logic [7:0] hlen_out_q;

  logic [31:0] checksum_final;
  logic [15:0] checksum;
  logic [143:0][7:0] patched;

  // the end-around carry selects between a + b and a + b + 1, which avoids a second carry chain
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    logic [15:0] sum_plus;
    sum = {1'b0, a} + {1'b0, b};
    sum_plus = a + b + 16'd1;
    return sum[16] ? sum_plus : sum[15:0];
  endfunction

  // carry-save step in one's complement, with the carry out of bit 15 wrapped to bit 0
  function automatic logic [31:0] ones_csa(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] majority;
    sum = a ^ b ^ c;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[14:0], majority[15], sum};
  endfunction

  function automatic logic [15:0] field16(input logic [127:0][7:0] bytes, input int position);
    return {bytes[position], bytes[position + 1]};
  endfunction

  // stage 1, template bytes below hlen and the psp header
  // The first beat is kept whole. Behind a short template it holds the first payload bytes, which the
  // first segment takes from the header so that its first beat does not wait for the second input beat.
  assign psp = mode == MODE_PSP;
  assign template_bytes = template;

  always_comb begin
    for (int k = 0; k < 128; k++) begin
      kept[k] = (k < 64 || k < hlen) ? template_bytes[k] : 8'd0;
    end
  end

  assign psp_header[0] = 8'd6;
  assign psp_header[1] = 8'd1;
  assign psp_header[2] = {2'b00, coff};
  assign psp_header[3] = {2'b00, pver, 2'b01};
  assign psp_header[4] = spi[31:24];
  assign psp_header[5] = spi[23:16];
  assign psp_header[6] = spi[15:8];
  assign psp_header[7] = spi[7:0];
  assign psp_header[8] = 8'd0;
  assign psp_header[9] = 8'd0;
  assign psp_header[10] = iv[47:40];
  assign psp_header[11] = iv[39:32];
  assign psp_header[12] = iv[31:24];
  assign psp_header[13] = iv[23:16];
  assign psp_header[14] = iv[15:8];
  assign psp_header[15] = iv[7:0];

  // the udp header ends at one of six fixed offsets, so each branch is a constant splice
  always_comb begin
    shifted = {128'd0, kept};
    for (int v = 0; v < 3; v++) begin
      for (int six = 0; six < 2; six++) begin
        if (psp && vlan == v[1:0] && ipv6 == six[0]) begin
          for (int p = 0; p < 144; p++) begin
            if (p >= 14 + 4 * v + (six != 0 ? 40 : 20) + 24) begin
              shifted[p] = kept[p - 16];
            end else if (p >= 14 + 4 * v + (six != 0 ? 40 : 20) + 8) begin
              shifted[p] = psp_header[p - (14 + 4 * v + (six != 0 ? 40 : 20) + 8)];
            end
          end
        end
      end
    end
  end

  // template fields at the ip header
  always_comb begin
    old_length = '0;
    old_id = '0;
    old_checksum = '0;
    for (int v = 0; v < 3; v++) begin
      if (vlan == v[1:0]) begin
        old_length = field16(template_bytes, 14 + 4 * v + 2);
        old_id = field16(template_bytes, 14 + 4 * v + 4);
        old_checksum = field16(template_bytes, 14 + 4 * v + 10);
      end
    end
  end

  // lengths, with H + T = hlen + 32 for psp
  // The psp growth and the header offsets fold into one constant for each layout, so each length is a
  // three-input sum and not a chain of adders behind the late descriptor select.
  always_comb begin
    ip_adjust = '0;
    udp_adjust = '0;
    for (int p = 0; p < 2; p++) begin
      for (int v = 0; v < 4; v++) begin
        for (int six = 0; six < 2; six++) begin
          if (psp == p[0] && vlan == v[1:0] && ipv6 == six[0]) begin
            ip_adjust = 16'(32 * p - 14 - 4 * v - (six != 0 ? 40 : 0));
            udp_adjust = 16'(32 * p - 14 - 4 * v - (six != 0 ? 40 : 20));
          end
        end
      end
    end
  end

  // The adjustments lie in -66 to 18, so the high byte is the payload length's high bits moved by at most
  // one down or two up. Those four values are ready early, and the carry of the low byte selects one.
  function automatic logic [15:0] length_sum(input logic [13:0] payload, input logic [7:0] header,
                                              input logic [15:0] adjust);
    logic [9:0] low;
    logic [7:0] high;
    low = {2'd0, payload[7:0]} + {2'd0, header} + {2'd0, adjust[7:0]};
    case ({adjust[15], low[9:8]})
      3'b100:  high = {2'd0, payload[13:8]} - 8'd1;
      3'b000,
      3'b101:  high = {2'd0, payload[13:8]};
      3'b001,
      3'b110:  high = {2'd0, payload[13:8]} + 8'd1;
      default: high = {2'd0, payload[13:8]} + 8'd2;
    endcase
    return {high, low[7:0]};
  endfunction

  assign ip_length = length_sum(plen, hlen, ip_adjust);
  assign udp_length = length_sum(plen, hlen, udp_adjust);

  // rfc 1624 terms that do not depend on the new length, kept in carry-save form
  assign checksum_csa = ones_csa(~old_checksum, ~old_length, ~old_id);
  assign checksum_part = ones_csa(checksum_csa[15:0], checksum_csa[31:16], ipid);

  // fin and psh stay in the last segment only, cwr in the first only
  assign flag_keep = {first, 3'b111, last, 2'b11, last};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    psp_q <= psp;
    vlan_q <= vlan;
    ipv6_q <= ipv6;
    shifted_q <= shifted;
    ip_length_q <= ip_length;
    udp_length_q <= udp_length;
    checksum_part_q <= checksum_part;
    ipid_q <= ipid;
    seq_q <= seq;
    flag_keep_q <= flag_keep;
    hlen_out_q <= hlen + (psp ? 8'd16 : 8'd0);
  end

  // stage 2, fields written at the positions of the layout

  // the new length is never zero, so the sum lies in 1 to 0xffff as in the two sequential updates
  assign checksum_final = ones_csa(checksum_part_q[15:0], checksum_part_q[31:16], ip_length_q);
  assign checksum = ~ones_add(checksum_final[15:0], checksum_final[31:16]);

  always_comb begin
    patched = shifted_q;
    for (int v = 0; v < 3; v++) begin
      for (int six = 0; six < 2; six++) begin
        for (int p = 0; p < 2; p++) begin
          if (vlan_q == v[1:0] && ipv6_q == six[0] && psp_q == p[0]) begin
            if (six != 0) begin
              patched[14 + 4 * v + 4] = ip_length_q[15:8];
              patched[14 + 4 * v + 5] = ip_length_q[7:0];
            end else begin
              patched[14 + 4 * v + 2] = ip_length_q[15:8];
              patched[14 + 4 * v + 3] = ip_length_q[7:0];
              patched[14 + 4 * v + 4] = ipid_q[15:8];
              patched[14 + 4 * v + 5] = ipid_q[7:0];
              patched[14 + 4 * v + 10] = checksum[15:8];
              patched[14 + 4 * v + 11] = checksum[7:0];
            end
            if (p != 0) begin
              patched[14 + 4 * v + (six != 0 ? 40 : 20) + 4] = udp_length_q[15:8];
              patched[14 + 4 * v + (six != 0 ? 40 : 20) + 5] = udp_length_q[7:0];
              patched[14 + 4 * v + (six != 0 ? 40 : 20) + 6] = 8'd0;
              patched[14 + 4 * v + (six != 0 ? 40 : 20) + 7] = 8'd0;
            end
            patched[14 + 4 * v + (six != 0 ? 40 : 20) + 24 * p + 4] = seq_q[31:24];
            patched[14 + 4 * v + (six != 0 ? 40 : 20) + 24 * p + 5] = seq_q[23:16];
            patched[14 + 4 * v + (six != 0 ? 40 : 20) + 24 * p + 6] = seq_q[15:8];
            patched[14 + 4 * v + (six != 0 ? 40 : 20) + 24 * p + 7] = seq_q[7:0];
            patched[14 + 4 * v + (six != 0 ? 40 : 20) + 24 * p + 13] = shifted_q[14 + 4 * v + (six != 0 ? 40 : 20) + 24 * p + 13] & flag_keep_q;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    header <= patched;
    hlen_out <= hlen_out_q;
  end

endmodule
