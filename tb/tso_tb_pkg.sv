`timescale 1ns/1ps

package tso_tb_pkg;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
  } beat_t;

  // one send, with the segments and completion it maps to; gap is -1 where the case plans no idle
  // cycles before it, spacing the cycles from the last beat before it to its first, and pause the idle
  // cycles after its first beat
  typedef struct {
    logic [81:0] tuser;
    int          gap;
    int          spacing;
    int          pause;
    int          first_beat;
    int          beats;
    int          first_segment;
    int          segments;
    int          completion;
    bit          dropped;
  } send_t;

  typedef struct {
    logic [127:0] tuser;
    int           first_beat;
    int           beats;
    int           send;
  } segment_t;

  typedef struct {
    int           flow;
    logic [127:0] value;
  } context_t;

  typedef struct {
    int          set;
    int          way;
    logic [63:0] entry;
  } resync_t;

  // a host context write issued once the send before it has started
  typedef struct {
    int           before_send;
    int           flow;
    logic [127:0] value;
  } host_write_t;

  // register map
  localparam logic [15:0] REG_ID        = 16'h000;
  localparam logic [15:0] REG_STATUS    = 16'h004;
  localparam logic [15:0] REG_CTRL      = 16'h010;
  localparam logic [15:0] REG_SENDS     = 16'h014;
  localparam logic [15:0] REG_SEGMENTS  = 16'h018;
  localparam logic [15:0] REG_DROPS     = 16'h01C;
  localparam logic [15:0] REG_CTX_DATA0 = 16'h100;
  localparam logic [15:0] REG_CTX_DATA1 = 16'h104;
  localparam logic [15:0] REG_CTX_DATA2 = 16'h108;
  localparam logic [15:0] REG_CTX_DATA3 = 16'h10C;
  localparam logic [15:0] REG_CTX_CMD   = 16'h110;
  localparam logic [15:0] REG_RS_DATA0  = 16'h200;
  localparam logic [15:0] REG_RS_DATA1  = 16'h204;
  localparam logic [15:0] REG_RS_CMD    = 16'h210;
  localparam logic [31:0] ID_VALUE      = 32'h54534F01;

  localparam int MODE_TCP = 0;
  localparam int MODE_TLS = 1;
  localparam int MODE_PSP = 2;

  // descriptor fields
  function automatic int d_flow(logic [81:0] d);  return int'(d[10:0]);  endfunction
  function automatic int d_hlen(logic [81:0] d);  return int'(d[18:11]); endfunction
  function automatic int d_vlan(logic [81:0] d);  return int'(d[20:19]); endfunction
  function automatic int d_ipv6(logic [81:0] d);  return int'(d[21]);    endfunction
  function automatic int d_mode(logic [81:0] d);  return int'(d[23:22]); endfunction
  function automatic int d_mss(logic [81:0] d);   return int'(d[37:24]); endfunction
  function automatic int d_plen(logic [81:0] d);  return int'(d[54:38]); endfunction
  function automatic int d_tag(logic [81:0] d);   return int'(d[70:55]); endfunction
  function automatic bit d_creq(logic [81:0] d);  return d[71];          endfunction

  function automatic int l3_offset(logic [81:0] d);
    return 14 + 4 * d_vlan(d);
  endfunction

  function automatic int l4_offset(logic [81:0] d);
    return l3_offset(d) + (d_ipv6(d) != 0 ? 40 : 20);
  endfunction

  function automatic int tcp_offset(logic [81:0] d);
    return l4_offset(d) + (d_mode(d) == MODE_PSP ? 8 : 0);
  endfunction

  // the first output beat of a send needs no input beyond its first beat when the template's sequence
  // number lies in that beat, since the header's first 64 bytes and the payload of that beat are there
  function automatic bit first_beat_alone(logic [81:0] d);
    return tcp_offset(d) + 8 <= 64;
  endfunction

  function automatic bit desc_invalid(logic [81:0] d);
    return d_vlan(d) == 3 || d_mode(d) == 3 || d_mss(d) < 64 || d_plen(d) == 0 ||
           d_plen(d) > 65536 || d_hlen(d) < tcp_offset(d) + 20 || d_hlen(d) > 128;
  endfunction

  function automatic int segment_count(logic [81:0] d);
    return (d_plen(d) + d_mss(d) - 1) / d_mss(d);
  endfunction

  // completion fields
  function automatic int c_tag(logic [60:0] c);    return int'(c[15:0]);  endfunction
  function automatic int c_flow(logic [60:0] c);   return int'(c[26:16]); endfunction
  function automatic int c_status(logic [60:0] c); return int'(c[28:27]); endfunction

  function automatic logic [60:0] make_completion(int tag, int flow, int status, logic [31:0] seq);
    logic [60:0] c;
    c[15:0]  = tag[15:0];
    c[26:16] = flow[10:0];
    c[28:27] = status[1:0];
    c[60:29] = status == 3 ? 32'h0 : seq;
    return c;
  endfunction

  function automatic string completion_text(logic [60:0] c);
    return $sformatf("tag %04h flow %0d status %0d seq %08h", c[15:0], c[26:16], c[28:27], c[60:29]);
  endfunction

  // RFC 1624, eqn. 3, in one's complement arithmetic
  function automatic logic [15:0] checksum_update(logic [15:0] checksum, logic [15:0] old_value, logic [15:0] new_value);
    logic [31:0] sum;
    sum = {16'h0, ~checksum} + {16'h0, ~old_value} + {16'h0, new_value};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  function automatic bit keep_contiguous(logic [63:0] keep);
    logic [64:0] plus_one;
    plus_one = {1'b0, keep} + 65'd1;
    return keep[0] && (plus_one & {1'b0, keep}) == 65'd0;
  endfunction

  // xorshift generator, so that a seed gives the same run on every simulator
  class tb_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E3779B97F4A7C15 ^ {32'h0, seed};
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function logic [511:0] wide();
      logic [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  class tb_case;
    string         name;
    context_t      contexts[$];
    resync_t       resync[$];
    bit            context_valid;
    send_t         sends[$];
    beat_t         in_beats[$];
    host_write_t   host_writes[$];
    segment_t      segments[$];
    beat_t         out_beats[$];
    logic [60:0]   completions[$];
    context_t      final_contexts[$];
    resync_t       final_resync[$];
    string         problem;

    function new(string name);
      this.name = name;
      context_valid = 0;
      problem = "";
    endfunction

    // reads a case file, returns 0 and sets problem when it can't
    function bit load(string path);
      int fd;
      int line_number;
      int in_left;
      int out_left;
      string line;
      string kind;
      send_t send;
      segment_t segment;
      beat_t beat;
      context_t flow_context;
      resync_t entry;
      host_write_t write;
      logic [60:0] completion;
      int fields;
      int gap;
      int spacing;
      int pause;

      fd = $fopen(path, "r");
      if (fd == 0) begin
        problem = $sformatf("cannot open %s", path);
        return 0;
      end

      line_number = 0;
      in_left = 0;
      out_left = 0;
      gap = -1;
      spacing = -1;
      pause = 0;
      while ($fgets(line, fd) > 0) begin
        line_number++;
        if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n")
          continue;
        kind = line.substr(0, 0);
        fields = 0;
        if (kind == "D") begin
          fields = $sscanf(line, "D %h %h", beat.data, beat.keep);
          if (in_left > 0) begin
            in_beats.push_back(beat);
            in_left--;
          end else if (out_left > 0) begin
            out_beats.push_back(beat);
            out_left--;
          end else begin
            fields = 0;
          end
          fields = fields == 2 ? 1 : 0;
        end else if (in_left > 0 || out_left > 0) begin
          fields = 0;
        end else if (kind == "C") begin
          fields = $sscanf(line, "C %d %h", flow_context.flow, flow_context.value);
          contexts.push_back(flow_context);
          fields = fields == 2 ? 1 : 0;
        end else if (kind == "R") begin
          fields = $sscanf(line, "R %d %d %h", entry.set, entry.way, entry.entry);
          resync.push_back(entry);
          fields = fields == 3 ? 1 : 0;
        end else if (kind == "V") begin
          context_valid = 1;
          fields = 1;
        end else if (kind == "S") begin
          fields = $sscanf(line, "S %h %d", send.tuser, send.beats);
          send.gap = gap;
          send.spacing = spacing;
          send.pause = pause;
          gap = -1;
          spacing = -1;
          pause = 0;
          send.first_beat = in_beats.size();
          send.first_segment = -1;
          send.segments = 0;
          send.completion = -1;
          send.dropped = 0;
          sends.push_back(send);
          in_left = send.beats;
          fields = (fields == 2 && send.beats > 0) ? 1 : 0;
        end else if (kind == "G") begin
          fields = $sscanf(line, "G %d %d", gap, spacing);
          if (fields != 2) begin
            fields = $sscanf(line, "G %d", gap);
            spacing = gap + 1;
          end
          fields = (fields >= 1 && gap >= 0 && spacing > gap) ? 1 : 0;
        end else if (kind == "P") begin
          fields = $sscanf(line, "P %d", pause);
          fields = (fields == 1 && pause > 0) ? 1 : 0;
        end else if (kind == "W") begin
          fields = $sscanf(line, "W %d %h", write.flow, write.value);
          write.before_send = sends.size();
          host_writes.push_back(write);
          fields = fields == 2 ? 1 : 0;
        end else if (kind == "E") begin
          fields = $sscanf(line, "E %h %d", segment.tuser, segment.beats);
          segment.first_beat = out_beats.size();
          segment.send = -1;
          segments.push_back(segment);
          out_left = segment.beats;
          fields = (fields == 2 && segment.beats > 0) ? 1 : 0;
        end else if (kind == "K") begin
          fields = $sscanf(line, "K %h", completion);
          completions.push_back(completion);
        end else if (kind == "X") begin
          fields = $sscanf(line, "X %d %h", flow_context.flow, flow_context.value);
          final_contexts.push_back(flow_context);
          fields = fields == 2 ? 1 : 0;
        end else if (kind == "Y") begin
          fields = $sscanf(line, "Y %d %d %h", entry.set, entry.way, entry.entry);
          final_resync.push_back(entry);
          fields = fields == 3 ? 1 : 0;
        end
        if (fields != 1) begin
          problem = $sformatf("%s line %0d cannot be read: %s", path, line_number, line);
          $fclose(fd);
          return 0;
        end
      end
      $fclose(fd);

      if (in_left != 0 || out_left != 0 || gap >= 0 || pause > 0) begin
        problem = $sformatf("%s ends inside a send or segment, or with a gap or pause", path);
        return 0;
      end
      if (sends.size() == 0) begin
        problem = $sformatf("%s holds no send", path);
        return 0;
      end
      return map_sends();
    endfunction

    // byte k of send s as presented on the input stream
    function logic [7:0] in_byte(int s, int k);
      beat_t beat;
      beat = in_beats[sends[s].first_beat + k / 64];
      return beat.data[8 * (k % 64) +: 8];
    endfunction

    function logic [31:0] template_seq(int s);
      int t;
      t = tcp_offset(sends[s].tuser);
      return {in_byte(s, t + 4), in_byte(s, t + 5), in_byte(s, t + 6), in_byte(s, t + 7)};
    endfunction

    // completion that send s returns with the given status
    function logic [60:0] completion_for(int s, int status);
      logic [81:0] d;
      d = sends[s].tuser;
      return make_completion(d_tag(d), d_flow(d), status, template_seq(s));
    endfunction

    // links every send to its expected segments and completion, in order
    function bit map_sends();
      int next_segment;
      int next_completion;
      logic [81:0] d;
      logic [60:0] c;
      bit matched;

      next_segment = 0;
      next_completion = 0;
      foreach (sends[s]) begin
        d = sends[s].tuser;
        sends[s].dropped = 0;
        sends[s].completion = -1;
        matched = 0;
        if (next_completion < completions.size()) begin
          c = completions[next_completion];
          matched = c_tag(c) == d_tag(d) && c_flow(c) == d_flow(d) &&
                    c[60:29] == (c_status(c) == 3 ? 32'h0 : template_seq(s));
          matched = matched && (d_creq(d) || c_status(c) != 0);
        end
        if (matched) begin
          sends[s].completion = next_completion;
          sends[s].dropped = c_status(c) != 0;
          next_completion++;
        end else if (d_creq(d)) begin
          problem = $sformatf("%s: send %0d asks for a completion that the file does not hold", name, s);
          return 0;
        end
        if (desc_invalid(d) && !sends[s].dropped) begin
          problem = $sformatf("%s: send %0d has an invalid descriptor but no status 3 completion", name, s);
          return 0;
        end

        sends[s].first_segment = next_segment;
        sends[s].segments = sends[s].dropped ? 0 : segment_count(d);
        for (int i = 0; i < sends[s].segments; i++) begin
          if (next_segment >= segments.size()) begin
            problem = $sformatf("%s: send %0d needs more segments than the file holds", name, s);
            return 0;
          end
          if (int'(segments[next_segment].tuser[10:0]) != d_flow(d) ||
              segments[next_segment].tuser[13] != (i == 0) ||
              int'(segments[next_segment].tuser[47:38]) != i % 1024) begin
            problem = $sformatf("%s: segment %0d does not follow send %0d", name, next_segment, s);
            return 0;
          end
          segments[next_segment].send = s;
          next_segment++;
        end
      end
      if (next_segment != segments.size() || next_completion != completions.size()) begin
        problem = $sformatf("%s: %0d segments and %0d completions are left after the last send",
                            name, segments.size() - next_segment, completions.size() - next_completion);
        return 0;
      end
      return 1;
    endfunction

    function int drop_count();
      int count;
      count = 0;
      foreach (completions[i])
        if (c_status(completions[i]) != 0)
          count++;
      return count;
    endfunction

    function int out_beat_count(int s);
      int count;
      count = 0;
      for (int i = 0; i < sends[s].segments; i++)
        count += segments[sends[s].first_segment + i].beats;
      return count;
    endfunction

    // shortest distance between two TLS record starts in send s, walked from its first segment's metadata
    function int tls_record_spacing(int s);
      logic [127:0] tuser;
      logic [15:0] length;
      int offset;
      int hlen;
      int last_start;
      int spacing;
      logic [7:0] value;

      spacing = 1 << 30;
      if (sends[s].segments == 0)
        return spacing;
      tuser = segments[sends[s].first_segment].tuser;
      offset = int'(tuser[78:64]);
      length = tuser[63:48];
      hlen = d_hlen(sends[s].tuser);
      last_start = -1;
      for (int k = 0; k < d_plen(sends[s].tuser); k++) begin
        value = in_byte(s, hlen + k);
        if (offset == 0) begin
          if (last_start >= 0 && k - last_start < spacing)
            spacing = k - last_start;
          last_start = k;
        end
        if (offset == 3)
          length[15:8] = value;
        if (offset == 4)
          length[7:0] = value;
        if (offset >= 4 && offset + 1 == int'(length) + 5)
          offset = 0;
        else
          offset++;
      end
      return spacing;
    endfunction

    // same traffic and expected output, beat for beat, on the lanes that tkeep marks
    function bit same_as(tb_case other);
      if (in_beats.size() != other.in_beats.size() || out_beats.size() != other.out_beats.size() ||
          segments.size() != other.segments.size())
        return 0;
      foreach (in_beats[b]) begin
        if (in_beats[b].keep != other.in_beats[b].keep)
          return 0;
        for (int lane = 0; lane < 64; lane++)
          if (in_beats[b].keep[lane] && in_beats[b].data[8*lane +: 8] != other.in_beats[b].data[8*lane +: 8])
            return 0;
      end
      foreach (out_beats[b])
        if (out_beats[b].data != other.out_beats[b].data || out_beats[b].keep != other.out_beats[b].keep)
          return 0;
      foreach (segments[j])
        if (segments[j].tuser != other.segments[j].tuser || segments[j].beats != other.segments[j].beats ||
            segments[j].send != other.segments[j].send)
          return 0;
      return 1;
    endfunction

    // packs bytes into beats, tkeep set on the bytes present
    function void pack(ref byte unsigned bytes [$], ref beat_t beats [$]);
      beat_t beat;
      for (int k = 0; k < bytes.size(); k += 64) begin
        beat.data = '0;
        beat.keep = '0;
        for (int lane = 0; lane < 64 && k + lane < bytes.size(); lane++) begin
          beat.data[8*lane +: 8] = bytes[k + lane];
          beat.keep[lane] = 1;
        end
        beats.push_back(beat);
      end
    endfunction

    function void unpack(ref beat_t beats [$], input int first, input int count, ref byte unsigned bytes [$]);
      for (int b = first; b < first + count; b++)
        for (int lane = 0; lane < 64; lane++)
          if (beats[b].keep[lane])
            bytes.push_back(beats[b].data[8*lane +: 8]);
    endfunction

    // The same traffic with up to extra bytes of TCP NOP options added to every valid template. Only the
    // header lengths, the IPv4 checksum and the data offset change, and the payload moves to other lanes.
    function tb_case with_options(int extra, string copy_name);
      tb_case copy;
      send_t send;
      segment_t segment;
      byte unsigned bytes [$];
      byte unsigned header [$];
      logic [81:0] d;
      int added;
      int hlen;
      int t;
      int l3;
      int l4;
      int out_t;
      int header_length;
      logic [15:0] value;
      logic [15:0] checksum;

      copy = new(copy_name);
      copy.contexts = contexts;
      copy.resync = resync;
      copy.context_valid = context_valid;
      copy.host_writes = host_writes;
      copy.completions = completions;
      copy.final_contexts = final_contexts;
      copy.final_resync = final_resync;

      foreach (sends[s]) begin
        d = sends[s].tuser;
        hlen = d_hlen(d);
        t = tcp_offset(d);
        l3 = l3_offset(d);
        l4 = l4_offset(d);
        added = 0;
        if (!desc_invalid(d)) begin
          added = extra;
          if (added > 128 - hlen)
            added = 128 - hlen;
          if (added > 4 * (15 - int'(in_byte(s, t + 12) >> 4)))
            added = 4 * (15 - int'(in_byte(s, t + 12) >> 4));
          added = added / 4 * 4;
        end

        // input: the template grows, the payload follows it
        bytes.delete();
        unpack(in_beats, sends[s].first_beat, sends[s].beats, bytes);
        if (added > 0) begin
          bytes[t + 12] = bytes[t + 12] + 8'(added / 4 * 16);
          for (int k = 0; k < added; k++)
            bytes.insert(hlen, 8'h01);
        end
        send = sends[s];
        send.tuser[18:11] = 8'(hlen + added);
        send.first_beat = copy.in_beats.size();
        pack(bytes, copy.in_beats);
        send.beats = copy.in_beats.size() - send.first_beat;
        send.first_segment = copy.segments.size();
        copy.sends.push_back(send);

        // output: the options close every segment's header, and the lengths grow with them
        out_t = t + (d_mode(d) == MODE_PSP ? 16 : 0);
        for (int j = sends[s].first_segment; j < sends[s].first_segment + sends[s].segments; j++) begin
          segment = segments[j];
          header_length = int'(segment.tuser[37:30]);
          bytes.delete();
          unpack(out_beats, segment.first_beat, segment.beats, bytes);
          header.delete();
          for (int k = 0; k < header_length; k++)
            header.push_back(bytes[k]);
          header[out_t + 12] = header[out_t + 12] + 8'(added / 4 * 16);
          for (int k = 0; k < added; k++)
            header.push_back(8'h01);
          if (d_ipv6(d) == 0) begin
            value = {header[l3 + 2], header[l3 + 3]} + 16'(added);
            header[l3 + 2] = value[15:8];
            header[l3 + 3] = value[7:0];
            checksum = checksum_update({in_byte(s, l3 + 10), in_byte(s, l3 + 11)}, {in_byte(s, l3 + 2), in_byte(s, l3 + 3)}, value);
            checksum = checksum_update(checksum, {in_byte(s, l3 + 4), in_byte(s, l3 + 5)}, {header[l3 + 4], header[l3 + 5]});
            header[l3 + 10] = checksum[15:8];
            header[l3 + 11] = checksum[7:0];
          end else begin
            value = {header[l3 + 4], header[l3 + 5]} + 16'(added);
            header[l3 + 4] = value[15:8];
            header[l3 + 5] = value[7:0];
          end
          if (d_mode(d) == MODE_PSP) begin
            value = {header[l4 + 4], header[l4 + 5]} + 16'(added);
            header[l4 + 4] = value[15:8];
            header[l4 + 5] = value[7:0];
          end
          for (int k = header_length; k < bytes.size(); k++)
            header.push_back(bytes[k]);
          segment.tuser[37:30] = 8'(header_length + added);
          segment.first_beat = copy.out_beats.size();
          pack(header, copy.out_beats);
          segment.beats = copy.out_beats.size() - segment.first_beat;
          copy.segments.push_back(segment);
        end
      end
      if (!copy.map_sends())
        problem = copy.problem;
      return copy;
    endfunction

    // appends send s of this case, with its expected segments and completion, to copy
    function void copy_send(int s, tb_case copy);
      send_t send;
      segment_t segment;
      send = sends[s];
      send.first_beat = copy.in_beats.size();
      for (int b = 0; b < sends[s].beats; b++)
        copy.in_beats.push_back(in_beats[sends[s].first_beat + b]);
      send.first_segment = copy.segments.size();
      for (int j = sends[s].first_segment; j < sends[s].first_segment + sends[s].segments; j++) begin
        segment = segments[j];
        segment.first_beat = copy.out_beats.size();
        for (int b = 0; b < segments[j].beats; b++)
          copy.out_beats.push_back(out_beats[segments[j].first_beat + b]);
        copy.segments.push_back(segment);
      end
      if (sends[s].completion >= 0) begin
        send.completion = copy.completions.size();
        copy.completions.push_back(completions[sends[s].completion]);
      end
      foreach (host_writes[i])
        if (host_writes[i].before_send == s)
          copy.host_writes.push_back('{before_send: copy.sends.size(), flow: host_writes[i].flow,
                                       value: host_writes[i].value});
      copy.sends.push_back(send);
    endfunction

    function void flows_and_sets(ref bit flows [int], ref bit sets [int]);
      foreach (sends[s]) begin
        flows[d_flow(sends[s].tuser)] = 1;
        if (d_mode(sends[s].tuser) == MODE_TLS)
          sets[d_flow(sends[s].tuser) % 256] = 1;
      end
      foreach (contexts[i])
        flows[contexts[i].flow] = 1;
      foreach (resync[i])
        sets[resync[i].set] = 1;
      foreach (final_resync[i])
        sets[final_resync[i].set] = 1;
    endfunction

    // Two cases of disjoint flows and resync sets woven into one stream, run sends of this case before
    // each send of the other. Each flow sees its own sends in their order, so the expected output merges.
    function tb_case woven_with(tb_case other, int run, string copy_name);
      tb_case copy;
      bit flows [int];
      bit sets [int];
      bit other_flows [int];
      bit other_sets [int];
      int mine;
      int theirs;

      copy = new(copy_name);
      flows_and_sets(flows, sets);
      other.flows_and_sets(other_flows, other_sets);
      foreach (other_flows[f])
        if (flows.exists(f))
          problem = $sformatf("%s and %s share flow %0d", name, other.name, f);
      foreach (other_sets[set])
        if (sets.exists(set))
          problem = $sformatf("%s and %s share resync set %0d", name, other.name, set);
      if (context_valid != other.context_valid)
        problem = $sformatf("%s and %s differ in context valid", name, other.name);
      if (problem != "")
        return copy;

      copy.context_valid = context_valid;
      copy.contexts = {contexts, other.contexts};
      copy.resync = {resync, other.resync};
      copy.final_contexts = {final_contexts, other.final_contexts};
      copy.final_resync = {final_resync, other.final_resync};
      mine = 0;
      theirs = 0;
      while (mine < sends.size() || theirs < other.sends.size()) begin
        for (int i = 0; i < run && mine < sends.size(); i++)
          copy_send(mine++, copy);
        if (theirs < other.sends.size())
          other.copy_send(theirs++, copy);
      end
      if (!copy.map_sends())
        problem = copy.problem;
      return copy;
    endfunction

    // the next count valid sends from first, each consumed with status 2 as context valid is clear
    function tb_case invalid_context_copy(int first, int count, string copy_name);
      tb_case copy;
      send_t send;
      copy = new(copy_name);
      copy.context_valid = 0;
      for (int s = first; s < sends.size() && copy.sends.size() < count; s++) begin
        if (desc_invalid(sends[s].tuser))
          continue;
        send = sends[s];
        send.first_beat = copy.in_beats.size();
        for (int b = 0; b < send.beats; b++)
          copy.in_beats.push_back(in_beats[sends[s].first_beat + b]);
        send.first_segment = 0;
        send.segments = 0;
        send.completion = copy.completions.size();
        send.dropped = 1;
        copy.sends.push_back(send);
        copy.completions.push_back(completion_for(s, 2));
      end
      return copy;
    endfunction
  endclass

endpackage
