// Directed case replay

  int case_errors = 0;
  int case_lines = 0;

  function automatic void case_fail(string name, int line_number, string text);
    case_errors++;
    fail($sformatf("%s line %0d: %s", name, line_number, text));
  endfunction

  function automatic string strip(string text);
    int first, last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t")) first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r"))
      last--;
    if (last < first) return "";
    return text.substr(first, last);
  endfunction

  // Single-word ring access for a case line
  task automatic case_access(bit is_write, logic [15:0] a, logic [15:0] d, output logic [15:0] value,
                             output logic [15:0] status, output bit whole);
    ring_packet pkt;
    pkt = is_write ? post_write(a, '{d}) : post_read(a, 1);
    ring.wait_done(pkt);
    whole = pkt.outcome == FULL;
    value = whole ? pkt.out_words[2] : '0;
    status = whole ? check.packet_status(pkt) : '0;
  endtask

  // One stimulus block and its expected request rises
  class case_block;
    int cycles;
    sample_set sets [$];
    longint expect_rise [CHANNELS][$];
  endclass

  task automatic run_block(string name, int line_number, case_block blk, output longint base);
    sample_set lead;
    longint first_edge, last_edge;
    clear_rises();

    // A leading idle cycle lets the inbound partners see cycle 0 in time
    lead = new();
    push_samples(lead);
    foreach (blk.sets[i]) push_samples(blk.sets[i]);
    wait_samples_done();
    base = blk.sets[0].capture_edge - 1;
    la_cycles(40);
    first_edge = base + 1;
    last_edge = base + blk.cycles + 40;
    for (int k = 0; k < CHANNELS; k++) begin
      longint seen [$];
      seen.delete();
      for (int i = 0; i < rise_edge[k].size(); i++)
        if (rise_edge[k][i] >= first_edge && rise_edge[k][i] <= last_edge) seen.push_back(rise_edge[k][i] - base);
      if (seen.size() != blk.expect_rise[k].size()) begin
        case_fail(name, line_number, $sformatf("channel %0d rose %0d times in the block, expected %0d (%p, expected %p)",
                                               k, seen.size(), blk.expect_rise[k].size(), seen, blk.expect_rise[k]));
      end else begin
        foreach (seen[i])
          if (seen[i] != blk.expect_rise[k][i])
            case_fail(name, line_number, $sformatf("channel %0d rose at block edge %0d, expected %0d", k, seen[i],
                                                   blk.expect_rise[k][i]));
      end
    end
  endtask

  task automatic run_case_file(string name);
    int fd, line_number, code;
    string line, op;
    case_block blk;
    int block_line;
    bit ts_known;
    longint ts_base, block_base, previous_offset;
    bit offset_known;

    fd = $fopen({"tests/cases/", name, ".case"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open tests/cases/%s.case", name));
      return;
    end
    note($sformatf("case %s", name));
    line_number = 0;
    blk = null;
    ts_known = 0;
    offset_known = 0;
    block_base = 0;
    while (!$feof(fd)) begin
      line = "";
      code = $fgets(line, fd);
      if (code == 0) break;
      line_number++;
      line = strip(line);
      if (line.len() == 0 || line[0] == "#") continue;
      case_lines++;
      op = "";
      code = $sscanf(line, "%s", op);

      if (op == "reset") begin
        reset_both();
        partners.checking = 1;
        offset_known = 0;
      end else if (op == "wr" || op == "wre" || op == "rd" || op == "rde") begin
        logic [15:0] a, d, expect_status, v, st;
        bit whole;
        a = '0;
        d = '0;
        expect_status = ST_DONE;
        if (op == "wr") code = $sscanf(line, "%s %h %h", op, a, d);
        else if (op == "wre") code = $sscanf(line, "%s %h %h %h", op, a, d, expect_status);
        else if (op == "rd") code = $sscanf(line, "%s %h %h", op, a, d);
        else code = $sscanf(line, "%s %h %h", op, a, expect_status);
        if (code != (op == "wre" ? 4 : 3)) begin
          case_fail(name, line_number, {"cannot read: ", line});
          continue;
        end
        case_access(op[0] == "w", a, d, v, st, whole);
        if (!whole) case_fail(name, line_number, "packet did not come back whole");
        else if (st != expect_status) case_fail(name, line_number, $sformatf("%s %h: status %h, expected %h", op, a, st, expect_status));
        else if (op == "rd" && v != d) case_fail(name, line_number, $sformatf("rd %h: %h, expected %h", a, v, d));
        if (op[0] == "w" && st == ST_DONE) void'(check.mirror_write(a, d));
      end else if (op == "ack") begin
        int k;
        string mode;
        code = $sscanf(line, "%s %h %s", op, k, mode);
        if (code != 3 || k < 0 || k >= CHANNELS || (mode != "auto" && mode != "none")) begin
          case_fail(name, line_number, {"cannot read: ", line});
          continue;
        end
        partners.out_mode[k] = mode == "auto" ? AUTO_CYCLES : NEVER;
        partners.out_delay_cycles[k] = 20;
      end else if (op == "block") begin
        int n;
        code = $sscanf(line, "%s %d", op, n);
        if (code != 2 || n < 1) begin
          case_fail(name, line_number, {"cannot read: ", line});
          continue;
        end
        blk = new();
        blk.cycles = n;
        block_line = line_number;
        for (int i = 0; i < n; i++) begin
          sample_set s;
          s = new();
          blk.sets.push_back(s);
        end
      end else if (op == "s" || op == "in" || op == "ereq") begin
        int c, p, k;
        logic [7:0] tag;
        logic [63:0] data;
        if (blk == null) begin
          case_fail(name, line_number, {op, " outside a block"});
          continue;
        end
        if (op == "s") begin
          code = $sscanf(line, "%s %d %h %h %h", op, c, p, tag, data);
          if (code != 5 || c < 0 || c >= blk.cycles || p < 0 || p >= PORTS) begin
            case_fail(name, line_number, {"cannot read: ", line});
            continue;
          end
          blk.sets[c].valid[p] = 1;
          blk.sets[c].tag[p] = tag;
          blk.sets[c].data[p] = data;
        end else if (op == "in") begin
          code = $sscanf(line, "%s %d %h", op, c, k);
          if (code != 3 || c < 0 || c >= blk.cycles || k < 0 || k >= CHANNELS) begin
            case_fail(name, line_number, {"cannot read: ", line});
            continue;
          end
          blk.sets[c].raise[k] = 1;
        end else begin
          code = $sscanf(line, "%s %h %d", op, k, c);
          if (code != 3 || k < 0 || k >= CHANNELS) begin
            case_fail(name, line_number, {"cannot read: ", line});
            continue;
          end
          blk.expect_rise[k].push_back(c);
        end
      end else if (op == "end") begin
        if (blk == null) begin
          case_fail(name, line_number, "end outside a block");
          continue;
        end
        run_block(name, block_line, blk, block_base);
        blk = null;
        ts_known = 0;
      end else if (op == "entry") begin
        int p, e;
        logic [63:0] data;
        logic [7:0] tag, hits;
        string tsrel_text;
        longint tsrel, ts;
        logic [127:0] got;
        logic [15:0] v, st;
        bit whole, bad;
        code = $sscanf(line, "%s %h %h %h %h %h %s", op, p, e, data, tag, hits, tsrel_text);
        if (code != 7 || p < 0 || p >= PORTS || e < 0 || e >= ENTRIES) begin
          case_fail(name, line_number, {"cannot read: ", line});
          continue;
        end
        // Read the entry in one packet, and word by word if that one comes back late
        bad = 0;
        begin
          ring_packet pkt;
          pkt = post_read(buf_addr(p, e, 0), 8);
          ring.wait_done(pkt);
          if (pkt.outcome == FULL && check.packet_status(pkt) == ST_DONE) begin
            got = check.entry_from(pkt);
          end else begin
            late_reads++;
            ring_cycles(24);
            for (int w = 0; w < 8; w++) begin
              case_access(0, buf_addr(p, e, w), '0, v, st, whole);
              if (!whole || st != ST_DONE) begin
                case_fail(name, line_number, $sformatf("entry %0d of port %0d word %0d: status %h", e, p, w, st));
                bad = 1;
              end
              got[16*w +: 16] = v;
            end
          end
        end
        if (bad) continue;
        if (got[127:64] != data || got[63:56] != tag || got[55:48] != hits)
          case_fail(name, line_number, $sformatf("entry %0d of port %0d: %h %h %h, expected %h %h %h", e, p,
                                                 got[127:64], got[63:56], got[55:48], data, tag, hits));
        ts = longint'(got[47:0]);
        if (tsrel_text == "-" || tsrel_text == "x") continue;
        code = $sscanf(tsrel_text, "%d", tsrel);
        if (!ts_known) begin
          ts_base = ts - tsrel;
          ts_known = 1;
          // The timestamp counts every cycle, so its offset from the bench's edges holds between blocks
          if (offset_known && ts_base - block_base != previous_offset)
            case_fail(name, line_number, $sformatf("timestamp moved by %0d against the clock since the last block",
                                                   ts_base - block_base - previous_offset));
          previous_offset = ts_base - block_base;
          offset_known = 1;
        end else if (ts != ts_base + tsrel) begin
          case_fail(name, line_number, $sformatf("entry %0d of port %0d: timestamp %0d, expected %0d", e, p, ts,
                                                 ts_base + tsrel));
        end
      end else begin
        case_fail(name, line_number, {"unknown operation: ", line});
      end
    end
    $fclose(fd);
    if (blk != null) case_fail(name, line_number, "block without end");
  endtask

  task automatic run_cases();
    string list, names [$];
    int fd, code;

    // Take the list from the index file if there is one, else from +cases=
    fd = $fopen("tests/cases/index.txt", "r");
    if (fd != 0) begin
      string line;
      while (!$feof(fd)) begin
        line = "";
        code = $fgets(line, fd);
        if (code == 0) break;
        line = strip(line);
        if (line.len() == 0 || line[0] == "#") continue;
        if (line.len() > 5 && line.substr(line.len() - 5, line.len() - 1) == ".case")
          line = line.substr(0, line.len() - 6);
        names.push_back(line);
      end
      $fclose(fd);
    end else if ($value$plusargs("cases=%s", list)) begin
      int first;
      first = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          if (i > first) names.push_back(list.substr(first, i - 1));
          first = i + 1;
        end
      end
    end
    if (names.size() == 0) begin
      fail("no case list: neither tests/cases/index.txt nor +cases= names a case");
      return;
    end
    set_partners_cycles(20);
    for (int k = 0; k < CHANNELS; k++) partners.in_release_cycles[k] = 1;
    foreach (names[i]) run_case_file(names[i]);
    note($sformatf("%0d cases, %0d lines, %0d failed expectations", names.size(), case_lines, case_errors));
  endtask
