// Transaction-level reference model of the cache

`timescale 1ns/1ps

package cmc_ref_pkg;

  import cmc_tb_pkg::*;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // instance state as the core sees it
  localparam int CODE_DISABLED = 0;
  localparam int CODE_ENABLED  = 1;
  localparam int CODE_CLEARING = 2;

  class cmc_request;
    int        port;
    bit [7:0]  id;
    bit [1:0]  op;
    bit [2:0]  inst;
    bit [23:0] line;
    bit [5:0]  sector;
    bit [3:0]  wdata;
    longint    accept = -1;
    longint    resp = -1;
    bit [3:0]  status;
    bit [3:0]  ctag;
    bit        failed;
    bit        dropped;

    // directed expectations; untracked requests stay out of the sector model
    bit        untracked;
    bit [15:0] status_allowed;
    bit        ctag_given;
    bit [3:0]  ctag_expected;

    function bit [63:0] encode();
      return make_request(op, inst, id, wdata, sector, line);
    endfunction

    function string text();
      string kind;
      if (op == OP_READ)
        kind = "read";
      else if (op == OP_WRITE)
        kind = $sformatf("write %h", wdata);
      else
        kind = $sformatf("op %0d", op);
      return $sformatf("port %0d id %0d %s inst %0d line %h sector %0d (accepted %0d)",
                       port, id, kind, inst, line, sector, accept);
    endfunction
  endclass

  class cmc_sector;
    bit [3:0]   base;
    bit [15:0]  base_other = '0;
    cmc_request writes [$];
  endclass

  typedef struct {
    longint t_start;
    longint t_end;
    int     code;
  } change_t;

  class cmc_ref;

    // instance table as software sees it
    bit        enable [8];
    bit [7:0]  base [8];
    bit [3:0]  size [8];
    bit        cleared [8];
    bit        range_lost [8];
    bit        busy;
    bit [1:0]  result;
    bit [2:0]  last_inst;

    // instance state history in core cycles, for the statuses a request may get
    change_t   history [8][$];
    int        clear_end_index;

    // one copy of each line per instance, sector by sector
    cmc_sector sectors [longint];
    bit        written [longint];
    bit [255:0] fetched [longint];
    int        line_users [bit [23:0]];

    // expected backing contents where they differ from the initial pattern
    bit [255:0] backing [bit [23:0]];
    bit         poisoned [bit [23:0]];

    longint    oldest_accept;
    int        reads_checked;
    int        reads_ambiguous;
    int        writes_checked;
    int        errors_answered;

    function new();
      change_t change;
      for (int i = 0; i < 8; i++) begin
        enable[i] = 0;
        base[i] = 0;
        size[i] = 8;
        cleared[i] = 1;
        range_lost[i] = 0;
        change.t_start = 0;
        change.t_end = 0;
        change.code = CODE_DISABLED;
        history[i].push_back(change);
      end
      busy = 0;
      result = 0;
      last_inst = 0;
      clear_end_index = -1;
      oldest_accept = NEVER;
      reads_checked = 0;
      reads_ambiguous = 0;
      writes_checked = 0;
      errors_answered = 0;
    endfunction

    // keys
    function longint sector_key(bit [2:0] inst, bit [23:0] line, bit [5:0] sector);
      return {31'd0, inst, line, sector};
    endfunction

    function longint line_key(bit [2:0] inst, bit [23:0] line);
      return {37'd0, inst, line};
    endfunction

    // backing
    function bit [255:0] backing_line(bit [23:0] line);
      if (backing.exists(line))
        return backing[line];
      return initial_line(line);
    endfunction

    function void set_backing(bit [23:0] line, bit [255:0] data);
      backing[line] = data;
    endfunction

    function bit line_in_use(bit [23:0] line);
      return line_users.exists(line) && line_users[line] > 0;
    endfunction

    // instance state changes
    function void push_change(int i, longint t_start, longint t_end, int code);
      change_t change;
      change.t_start = t_start;
      change.t_end = t_end;
      change.code = code;
      history[i].push_back(change);
      if (history[i].size() > 200) begin
        void'(history[i].pop_front());
        if (clear_end_index >= 0 && i == last_inst)
          clear_end_index--;
      end
    endfunction

    function bit [2:0] instance_codes(int i, longint accept, longint resp);
      bit [2:0] codes;
      int sure;
      codes = '0;
      sure = history[i][0].code;
      foreach (history[i][n]) begin
        if (history[i][n].t_end < accept)
          sure = history[i][n].code;
        if (history[i][n].t_start <= resp && history[i][n].t_end >= accept)
          codes[history[i][n].code] = 1;
      end
      codes[sure] = 1;
      return codes;
    endfunction

    // APB rules for INST writes
    function bit inst_refused(int i, bit [31:0] value);
      bit new_enable;
      bit [7:0] new_base;
      bit [3:0] new_size;
      bit change;
      new_enable = value[0];
      new_base = value[15:8];
      new_size = value[19:16];
      change = new_base != base[i] || new_size != size[i];
      if (new_size < 2 || new_size > 8)
        return 1;
      if (range_lost[i] && (new_enable || change))
        return 1;
      if (change && (enable[i] || !cleared[i]))
        return 1;
      return 0;
    endfunction

    function void inst_apply(int i, bit [31:0] value, longint t_start, longint t_end);
      if (!enable[i] && value[0])
        cleared[i] = 0;
      if (enable[i] != value[0])
        push_change(i, t_start, t_end, value[0] ? CODE_ENABLED : CODE_DISABLED);
      enable[i] = value[0];
      base[i] = value[15:8];
      size[i] = value[19:16];
    endfunction

    function bit [31:0] inst_value(int i);
      return {12'd0, size[i], base[i], 7'd0, enable[i]};
    endfunction

    function bit clear_refused(int i, bit core_in_reset);
      return busy || enable[i] || core_in_reset;
    endfunction

    // The end of a clear is seen only by polling, so until then either state is allowed
    function void clear_started(int i, longint t_start, longint t_end);
      busy = 1;
      last_inst = i;
      push_change(i, t_start, t_end, CODE_CLEARING);
      push_change(i, t_start, NEVER, CODE_DISABLED);
      clear_end_index = history[i].size() - 1;
    endfunction

    function void clear_finished(longint t_seen, bit aborted);
      int i;
      i = last_inst;
      busy = 0;
      result = aborted ? 2'd2 : 2'd1;
      if (!aborted) begin
        cleared[i] = 1;
        range_lost[i] = 0;
      end
      if (clear_end_index >= 0 && clear_end_index < history[i].size())
        history[i][clear_end_index].t_end = t_seen;
      clear_end_index = -1;
    endfunction

    function bit [31:0] status_value();
      bit [7:0] lost;
      for (int i = 0; i < 8; i++)
        lost[i] = range_lost[i];
      return {15'd0, 1'b0, lost, 1'b0, last_inst, 1'b0, result, busy};
    endfunction

    // A core reset drops every line and everything in flight
    function void core_reset(longint t_now, longint t_end);
      sectors.delete();
      written.delete();
      fetched.delete();
      line_users.delete();
      backing.delete();
      for (int i = 0; i < 8; i++) begin
        if (!enable[i])
          cleared[i] = 1;
        range_lost[i] = 0;
      end
      if (busy) begin
        push_change(last_inst, t_now, t_end, CODE_DISABLED);
        clear_finished(t_end, 1);
      end
    endfunction

    // An APB reset disables every instance in the core and marks its range lost; the
    // change is open until the reset ends
    int apb_reset_index [8];

    function void apb_reset(longint t_start);
      for (int i = 0; i < 8; i++) begin
        apb_reset_index[i] = -1;
        if (enable[i]) begin
          push_change(i, t_start, NEVER, CODE_DISABLED);
          apb_reset_index[i] = history[i].size() - 1;
        end
        enable[i] = 0;
        cleared[i] = 1;
        range_lost[i] = 1;
      end
      result = 0;
    endfunction

    function void apb_reset_done(longint t_end);
      for (int i = 0; i < 8; i++)
        if (apb_reset_index[i] >= 0 && apb_reset_index[i] < history[i].size())
          history[i][apb_reset_index[i]].t_end = t_end;
    endfunction

    // sector copies
    // A copy is filled from the backing word as it stood at the fill, which can come before or
    // after another instance writes its own copy of the line back. A sector that the instance has
    // not written may therefore hold the value from its first touch of the line or the current one.
    function cmc_sector get_sector(bit [2:0] inst, bit [23:0] line, bit [5:0] sector);
      longint key;
      longint lkey;
      bit [255:0] data;
      lkey = line_key(inst, line);
      if (!written.exists(lkey)) begin
        written[lkey] = 0;
        fetched[lkey] = backing_line(line);
        if (line_users.exists(line))
          line_users[line]++;
        else
          line_users[line] = 1;
      end
      key = sector_key(inst, line, sector);
      if (!sectors.exists(key)) begin
        sectors[key] = new();
        data = backing_line(line);
        sectors[key].base = data[4*sector +: 4];
        sectors[key].base_other = 16'd1 << fetched[lkey][4*sector +: 4];
      end
      return sectors[key];
    endfunction

    function void on_accept(cmc_request request);
      cmc_sector entry;
      if (request.untracked || request.op > OP_WRITE)
        return;
      entry = get_sector(request.inst, request.line, request.sector);
      if (request.op == OP_WRITE) begin
        entry.writes.push_back(request);
        written[line_key(request.inst, request.line)] = 1;
      end
    endfunction

    // w1 must take effect before w2
    function bit forced(cmc_request w1, cmc_request w2);
      if (w1.resp >= 0 && w1.resp < w2.accept)
        return 1;
      if (w1.port == w2.port && w1.accept < w2.accept)
        return 1;
      return 0;
    endfunction

    // Values a read may return: some serial order of the writes in flight with it, keeping
    // port order and every write answered before the read was accepted
    function bit [15:0] candidates(cmc_sector entry, int port, longint accept, longint resp);
      int n;
      bit earlier [$];
      bit later [$];
      bit reach [$];
      bit changed;
      bit any_before;
      bit overwritten;
      bit [15:0] values;
      cmc_request w;
      n = entry.writes.size();
      for (int i = 0; i < n; i++) begin
        w = entry.writes[i];
        earlier.push_back((w.resp >= 0 && w.resp < accept) || (w.port == port && w.accept < accept));
        later.push_back(w.accept > resp || (w.port == port && w.accept > accept));
      end
      for (int i = 0; i < n * n; i++)
        reach.push_back(forced(entry.writes[i / n], entry.writes[i % n]));
      for (int k = 0; k < n; k++)
        for (int i = 0; i < n; i++)
          for (int j = 0; j < n; j++)
            if (reach[i * n + k] && reach[k * n + j])
              reach[i * n + j] = 1;
      changed = 1;
      while (changed) begin
        changed = 0;
        for (int i = 0; i < n; i++)
          for (int j = 0; j < n; j++) begin
            if (earlier[j] && reach[i * n + j] && !earlier[i]) begin
              earlier[i] = 1;
              changed = 1;
            end
            if (later[j] && reach[j * n + i] && !later[i]) begin
              later[i] = 1;
              changed = 1;
            end
          end
      end
      values = '0;
      any_before = 0;
      for (int i = 0; i < n; i++)
        any_before = any_before | earlier[i];
      if (!any_before) begin
        values[entry.base] = 1;
        values = values | entry.base_other;
      end
      for (int i = 0; i < n; i++) begin
        if (!later[i]) begin
          overwritten = 0;
          for (int j = 0; j < n; j++)
            if (j != i && earlier[j] && reach[i * n + j])
              overwritten = 1;
          if (!overwritten)
            values[entry.writes[i].wdata] = 1;
        end
      end
      return values;
    endfunction

    function bit [15:0] final_values(bit [2:0] inst, bit [23:0] line, bit [5:0] sector);
      longint key;
      longint lkey;
      bit [255:0] data;
      bit [15:0] values;
      key = sector_key(inst, line, sector);
      lkey = line_key(inst, line);
      if (!sectors.exists(key)) begin
        data = backing_line(line);
        values = 16'd1 << data[4*sector +: 4];
        if (fetched.exists(lkey))
          values[fetched[lkey][4*sector +: 4]] = 1;
        return values;
      end
      return candidates(sectors[key], -1, NEVER - 1, NEVER);
    endfunction

    // Fold writes that every later request must see into the base value
    function void collapse(cmc_sector entry);
      int n;
      bit ok;
      cmc_request keep [$];
      cmc_request last;
      n = entry.writes.size();
      for (int k = n - 1; k >= 0; k--) begin
        last = entry.writes[k];
        if (last.resp < 0 || last.resp >= oldest_accept)
          continue;
        ok = 1;
        for (int i = 0; i < n; i++)
          if (i != k && !forced(entry.writes[i], last) && !(entry.writes[i].accept > last.resp))
            ok = 0;
        if (ok) begin
          for (int i = 0; i < n; i++)
            if (i != k && !forced(entry.writes[i], last))
              keep.push_back(entry.writes[i]);
          entry.base = last.wdata;
          entry.base_other = '0;
          entry.writes = keep;
          return;
        end
      end
    endfunction

    function void drop_write(cmc_request request);
      longint key;
      cmc_sector entry;
      key = sector_key(request.inst, request.line, request.sector);
      if (!sectors.exists(key))
        return;
      entry = sectors[key];
      for (int i = entry.writes.size() - 1; i >= 0; i--)
        if (entry.writes[i] == request)
          entry.writes.delete(i);
    endfunction

    function bit [15:0] model_statuses(cmc_request request);
      bit [2:0] codes;
      bit [15:0] allowed;
      allowed = '0;
      if (request.op > OP_WRITE) begin
        allowed[ST_ERR_OPCODE] = 1;
        return allowed;
      end
      codes = instance_codes(request.inst, request.accept, request.resp);
      if (codes[CODE_DISABLED])
        allowed[ST_ERR_DISABLED] = 1;
      if (codes[CODE_CLEARING])
        allowed[ST_ERR_CLEARING] = 1;
      if (codes[CODE_ENABLED]) begin
        allowed[request.op == OP_READ ? ST_READ : ST_WRITE_ACK] = 1;
        if (poisoned.exists(request.line))
          allowed[ST_ERR_UNCORRECTABLE] = 1;
      end
      return allowed;
    endfunction

    function string allowed_text(bit [15:0] allowed);
      string text;
      text = "";
      for (int s = 0; s < 16; s++)
        if (allowed[s])
          text = {text, text == "" ? "" : " or ", status_name(s)};
      return text;
    endfunction

    function string value_text(bit [15:0] values);
      string text;
      text = "";
      for (int v = 0; v < 16; v++)
        if (values[v])
          text = {text, text == "" ? "" : ",", $sformatf("%0h", v)};
      return text;
    endfunction

    // Check one response; returns an empty string when it is allowed
    function string check_response(cmc_request request);
      bit [15:0] allowed;
      bit [15:0] values;
      longint key;
      allowed = request.status_allowed != 0 ? request.status_allowed : model_statuses(request);
      if (!allowed[request.status])
        return $sformatf("%s answered %s, expected %s", request.text(), status_name(request.status),
                         allowed_text(allowed));
      if (request.status != ST_READ && request.ctag != 0)
        return $sformatf("%s answered %s with ctag %h, expected 0", request.text(),
                         status_name(request.status), request.ctag);
      if (request.status >= 4'h8) begin
        request.failed = 1;
        errors_answered++;
        if (request.op == OP_WRITE && !request.untracked)
          drop_write(request);
        return "";
      end
      if (request.ctag_given && request.ctag != request.ctag_expected)
        return $sformatf("%s returned ctag %h, expected %h", request.text(), request.ctag,
                         request.ctag_expected);
      if (request.untracked)
        return "";
      key = sector_key(request.inst, request.line, request.sector);
      if (!sectors.exists(key))
        return "";
      if (request.op == OP_READ) begin
        reads_checked++;
        values = candidates(sectors[key], request.port, request.accept, request.resp);
        if ($countones(values) > 1)
          reads_ambiguous++;
        if (!request.ctag_given && !values[request.ctag])
          return $sformatf("%s returned ctag %h, expected %s", request.text(), request.ctag,
                           value_text(values));
      end else begin
        writes_checked++;
      end
      collapse(sectors[key]);
      return "";
    endfunction

    // lines that an instance has touched since its last clear
    function void lines_of(bit [2:0] inst, ref bit [23:0] lines [$]);
      lines.delete();
      foreach (written[key])
        if (key[26:24] == inst)
          lines.push_back(key[23:0]);
    endfunction

    // After a clear, the backing word of every line of the instance holds its copy
    function string commit_line(bit [2:0] inst, bit [23:0] line, bit [255:0] data);
      bit [15:0] values;
      string problem;
      problem = "";
      if (!written.exists(line_key(inst, line)) || !written[line_key(inst, line)])
        return "";
      for (int s = 0; s < 64; s++) begin
        values = final_values(inst, line, s);
        if (!values[data[4*s +: 4]] && problem == "")
          problem = $sformatf("backing line %h sector %0d holds %h after the clear of instance %0d, expected %s",
                              line, s, data[4*s +: 4], inst, value_text(values));
      end
      backing[line] = data;
      return problem;
    endfunction

    function void forget_instance(bit [2:0] inst);
      longint keys [$];
      foreach (sectors[key])
        if (key[32:30] == inst)
          keys.push_back(key);
      foreach (keys[n])
        sectors.delete(keys[n]);
      keys.delete();
      foreach (written[key])
        if (key[26:24] == inst)
          keys.push_back(key);
      foreach (keys[n]) begin
        written.delete(keys[n]);
        fetched.delete(keys[n]);
        line_users[keys[n][23:0]]--;
      end
    endfunction

    // Forget one copy whose data the design dropped (tag parity)
    function void forget_line(bit [2:0] inst, bit [23:0] line);
      longint key;
      for (int s = 0; s < 64; s++) begin
        key = sector_key(inst, line, s);
        if (sectors.exists(key))
          sectors.delete(key);
      end
      key = line_key(inst, line);
      if (written.exists(key)) begin
        written.delete(key);
        fetched.delete(key);
        line_users[line]--;
      end
    endfunction

    // the one value a quiet sector holds, or -1 when several orders are still possible
    function int settled_value(bit [2:0] inst, bit [23:0] line, bit [5:0] sector);
      bit [15:0] values;
      values = final_values(inst, line, sector);
      if ($countones(values) != 1)
        return -1;
      for (int v = 0; v < 16; v++)
        if (values[v])
          return v;
      return -1;
    endfunction

  endclass

endpackage
