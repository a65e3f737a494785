module model_cases_tb;

  import cdef_pkg::*;
  import cdef_model_pkg::*;

  string files [$];
  int checks = 0;
  int failures = 0;

  // case state
  string case_name;
  string tokens [$];
  int rows [$][$];
  string cells [$][$];
  int plane_chroma;
  int damping;
  int direction;
  int class_value;
  strength_t pair;
  int source_value;
  cdef_superblock sb;
  cdef_registers registers;
  cdef_core core;
  logic [63:0] stream [$];

  function automatic void split(string line, ref string words [$]);
    string word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      byte c = line.getc(i);
      if (c == "#")
        break;
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic logic [63:0] number(string word);
    logic [63:0] value = '0;
    bit negative = 0;
    int start = 0;
    if (word.len() > 2 && word.substr(0, 1) == "0x") begin
      for (int i = 2; i < word.len(); i++) begin
        byte c = word.getc(i);
        value = value << 4;
        if (c >= "0" && c <= "9")
          value = value | 64'(c - "0");
        else if (c >= "a" && c <= "f")
          value = value | 64'(c - "a" + 10);
        else
          value = value | 64'(c - "A" + 10);
      end
      return value;
    end
    if (word.getc(0) == "-") begin
      negative = 1;
      start = 1;
    end
    for (int i = start; i < word.len(); i++)
      value = value * 10 + 64'(word.getc(i) - "0");
    return negative ? -value : value;
  endfunction

  function automatic int arg(int index);
    return int'(number(tokens[index]));
  endfunction

  function automatic void check(string what, logic [63:0] got, logic [63:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("MISMATCH %s: %s gives 0x%0h (%0d), expected 0x%0h (%0d)", case_name, what, got, got, expected, expected);
    end
  endfunction

  function automatic void run_filter();
    int window [5][5];
    bit available [5][5];
    int value;
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 5; c++) begin
        available[r][c] = cells[r][c] != "-";
        window[r][c] = available[r][c] ? int'(number(cells[r][c])) : 0;
      end
    end
    value = filter_pixel(window, available, direction, class_value, pair, damping, plane_chroma != 0);
    check("filtered value", value, arg(1));
    check("squared error", (value - source_value) * (value - source_value), arg(2));
  endfunction

  function automatic void run_direction();
    int block [8][8];
    int best;
    longint unsigned variance;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++)
        block[i][j] = int'(number(cells[i][j]));
    find_direction(block, best, variance);
    check("best direction", best, arg(1));
    check("variance", variance, arg(2));
    check("variance class", variance_class(variance), arg(3));
  endfunction

  function automatic void superblock_command(string keyword);
    int directions [64];
    int classes [64];
    longint unsigned errors [64];
    longint unsigned total;
    case (keyword)
      "superblock": sb = new();
      "size": begin
        sb.desc.valid_width = 7'(arg(1));
        sb.desc.valid_height = 7'(arg(2));
      end
      "edges": begin
        sb.desc.edge_left = arg(1) != 0;
        sb.desc.edge_right = arg(2) != 0;
        sb.desc.edge_top = arg(3) != 0;
        sb.desc.edge_bottom = arg(4) != 0;
      end
      "skip": sb.desc.skip = number(tokens[1]);
      "qindex": sb.desc.qindex = 8'(arg(1));
      "frame": sb.desc.frame_start = arg(1) != 0;
      "ident": begin
        sb.desc.seq = 16'(arg(1));
        sb.desc.sb_col = 8'(arg(2));
        sb.desc.sb_row = 7'(arg(3));
      end
      "set": sb.set_pixel(arg(1), arg(2), arg(3), arg(4));
      "rect": begin
        for (int y = arg(3); y <= arg(5); y++)
          for (int x = arg(2); x <= arg(4); x++)
            sb.set_pixel(arg(1), x, y, arg(6));
      end
      "source": begin
        for (int y = arg(3); y <= arg(5); y++)
          for (int x = arg(2); x <= arg(4); x++)
            sb.set_source(arg(1), x, y, arg(6));
      end
      "pair": begin
        pair.pri = 4'(arg(1));
        pair.sec = 2'(arg(2));
        damping = arg(3);
      end
      "dir": begin
        block_directions(sb, directions, classes);
        check($sformatf("direction of block %0d %0d", arg(1), arg(2)), directions[8 * arg(2) + arg(1)], arg(3));
        check($sformatf("class of block %0d %0d", arg(1), arg(2)), classes[8 * arg(2) + arg(1)], arg(4));
      end
      "pixel": begin
        block_directions(sb, directions, classes);
        check($sformatf("pixel %0d %0d of plane %0d", arg(2), arg(3), arg(1)),
              filtered(sb, arg(1), arg(2), arg(3), directions, classes, pair, damping), arg(4));
      end
      "block": begin
        block_directions(sb, directions, classes);
        total = score_plane(sb, arg(1), directions, classes, pair, damping, errors);
        check($sformatf("error of block %0d %0d of plane %0d", arg(2), arg(3), arg(1)), errors[8 * arg(3) + arg(2)], arg(4));
      end
      default: begin
        block_directions(sb, directions, classes);
        total = score_plane(sb, arg(1), directions, classes, pair, damping, errors);
        check($sformatf("total of plane %0d", arg(1)), total, arg(2));
      end
    endcase
  endfunction

  function automatic void register_command(string keyword);
    cdef_registers view;
    case (keyword)
      "registers": begin
        registers = new();
        core = new(registers);
      end
      "write": check($sformatf("response to write %s", tokens[1]),
                     registers.write(12'(arg(1)), 32'(arg(2)), 4'(arg(3))), arg(4));
      "read": check($sformatf("read %s", tokens[1]), registers.read(12'(arg(1))), 32'(number(tokens[2])));
      "shadow": begin
        view = new();
        view.pending = core.shadow;
        check($sformatf("shadow %s", tokens[1]), view.read(12'(arg(1))), 32'(number(tokens[2])));
      end
      "corereset": core.core_reset();
      "regreset": registers.register_reset();
      "start": check("start", core.start(arg(1) != 0), tokens[2] == "scored");
      "part": begin
        if (tokens[1] == "dbk")
          core.deblocked_parts.push_back(number(tokens[2]));
        else
          core.source_parts.push_back(number(tokens[2]));
      end
      default: check("pair", core.pair(), tokens[1] == "none" ? -1 : number(tokens[1]));
    endcase
  endfunction

  function automatic void run_line(string line);
    string keyword;
    cdef_search_result result;
    split(line, tokens);
    if (tokens.size() == 0)
      return;
    keyword = tokens[0];
    case (keyword)
      "case": begin
        case_name = line.substr(5, line.len() - 1);
        while (case_name.len() > 0 && (case_name.getc(case_name.len() - 1) == "\n" || case_name.getc(case_name.len() - 1) == "\r"))
          case_name = case_name.substr(0, case_name.len() - 2);
      end
      "filter": begin
        plane_chroma = tokens[1] == "chroma";
        damping = arg(2);
        pair.pri = 4'(arg(3));
        pair.sec = 2'(arg(4));
        direction = arg(5);
        class_value = arg(6);
        cells.delete();
      end
      "block": cells.delete();
      "row": begin
        string words [$];
        for (int i = 1; i < tokens.size(); i++)
          words.push_back(tokens[i]);
        cells.push_back(words);
      end
      "source": begin
        if (tokens.size() == 2)
          source_value = arg(1);
        else
          superblock_command(keyword);
      end
      "expect": run_filter();
      "direction": run_direction();
      "class": check($sformatf("class of variance %s", tokens[1]), variance_class(longint'(number(tokens[1]))), arg(2));
      "adjust": check($sformatf("adjusted strength %s class %s", tokens[1], tokens[2]), adjust_strength(arg(1) << 2, arg(2)), arg(3));
      "search": begin
        result = search(sb, registers.pending);
        stream.delete();
        result.beats(stream);
      end
      "beats": check("beat count", stream.size(), arg(1));
      "beat": check($sformatf("beat %s", tokens[1]), arg(1) < stream.size() ? stream[arg(1)] : 'x, number(tokens[2]));
      "registers", "write", "read", "shadow", "corereset", "regreset", "start", "part", "paired":
        register_command(keyword);
      default: superblock_command(keyword);
    endcase
  endfunction

  initial begin
    string list;
    int handle;
    string line;
    sb = new();
    registers = new();
    core = new(registers);
    pair = '0;
    if (!$value$plusargs("cases=%s", list))
      list = "tests/cases/filter.txt tests/cases/direction.txt tests/cases/superblock.txt tests/cases/stream.txt tests/cases/registers.txt";
    split(list, files);
    foreach (files[f]) begin
      handle = $fopen(files[f], "r");
      if (handle == 0) begin
        $display("cannot read %s", files[f]);
        failures++;
        continue;
      end
      while ($fgets(line, handle) > 0)
        run_line(line);
      $fclose(handle);
    end
    $display("%0d checks, %0d mismatches", checks, failures);
    if (failures > 0 || checks == 0)
      $fatal(1, "model cases failed");
    $display("MODEL CASES PASS");
    $finish;
  end

endmodule
