// Toggle density and duty of every dumped net, as timer commands

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <unordered_map>
#include <vector>

struct Bit {
  char settled = 'x';
  char pending = 0;
  long long toggles = 0;
  long long high = 0;
  long long since = 0;
};

struct Code {
  std::vector<std::vector<std::string>> aliases;
  std::vector<Bit> bits;
  bool queued = false;
};

int main(int argc, char** argv) {
  if (argc != 3) {
    fprintf(stderr, "usage: vcd_activity DUMP.vcd OUT.tcl\n");
    return 2;
  }
  FILE* vcd = fopen(argv[1], "r");
  if (!vcd) {
    fprintf(stderr, "vcd_activity: cannot read %s\n", argv[1]);
    return 1;
  }
  printf("vcd_activity: reading %s\n", argv[1]);
  fflush(stdout);

  // Read the header: each code's nets, bit by bit, and the time unit
  std::unordered_map<std::string, int> index;
  std::vector<Code> codes;
  double unit_ps = 0;
  static char line[1 << 16];
  while (fgets(line, sizeof line, vcd)) {
    char word[256], code[256], name[4096], range[256];
    int width;
    if (strncmp(line, "$timescale", 10) == 0) {
      int number = 0;
      char unit[16] = "";
      if (sscanf(line + 10, "%d %15s", &number, unit) < 2 && fgets(line, sizeof line, vcd)) {
        sscanf(line, "%d %15s", &number, unit);
      }
      double scale = !strncmp(unit, "fs", 2) ? 1e-3 : !strncmp(unit, "ps", 2) ? 1 : !strncmp(unit, "ns", 2) ? 1e3 : 1e6;
      unit_ps = number * scale;
    } else if (sscanf(line, "$var %255s %d %255s %4095s %255s", word, &width, code, name, range) >= 4) {
      std::vector<std::string> bits;
      int high = 0, low = 0;
      if (width == 1) {
        bits.push_back(name);
      } else if (sscanf(range, "[%d:%d]", &high, &low) == 2) {
        int step = high >= low ? -1 : 1;
        for (int bit = high;; bit += step) {
          bits.push_back(std::string(name) + "[" + std::to_string(bit) + "]");
          if (bit == low) break;
        }
      } else {
        fprintf(stderr, "vcd_activity: no range for %s\n", name);
        return 1;
      }
      auto found = index.find(code);
      if (found == index.end()) {
        index[code] = codes.size();
        codes.emplace_back();
        codes.back().bits.resize(width);
        codes.back().aliases.push_back(bits);
      } else if ((int)codes[found->second].bits.size() != width) {
        fprintf(stderr, "vcd_activity: code %s has two widths\n", code);
        return 1;
      } else {
        codes[found->second].aliases.push_back(bits);
      }
    } else if (strncmp(line, "$enddefinitions", 15) == 0) {
      break;
    }
  }
  if (unit_ps == 0) {
    fprintf(stderr, "vcd_activity: no $timescale in the dump\n");
    return 1;
  }

  // Count a change once the time moves on, so steps within one instant make no toggle
  std::vector<int> queue;
  long long time = 0;
  auto settle = [&](long long now) {
    for (int number : queue) {
      Code& code = codes[number];
      code.queued = false;
      for (Bit& bit : code.bits) {
        char after = bit.pending;
        bit.pending = 0;
        if (!after || after == bit.settled) continue;
        if ((bit.settled == '0' || bit.settled == '1') && (after == '0' || after == '1')) bit.toggles++;
        if (bit.settled == '1') bit.high += now - bit.since;
        bit.since = now;
        bit.settled = after;
      }
    }
    queue.clear();
  };
  auto change = [&](const char* text, char value, int width_value, const char* vector) {
    auto found = index.find(text);
    if (found == index.end()) return;
    Code& code = codes[found->second];
    int width = code.bits.size();
    if (vector) {
      // Extend a short vector as the format says: with 0, or with its own x or z
      char fill = (vector[0] == '1') ? '0' : vector[0];
      for (int bit = 0; bit < width; bit++) {
        int from = width_value - width + bit;
        code.bits[bit].pending = from >= 0 ? vector[from] : fill;
      }
    } else {
      code.bits[0].pending = value;
    }
    if (!code.queued) {
      code.queued = true;
      queue.push_back(found->second);
    }
  };
  while (fgets(line, sizeof line, vcd)) {
    char head = line[0];
    size_t length = strlen(line);
    while (length && (line[length - 1] == '\n' || line[length - 1] == '\r' || line[length - 1] == ' ')) line[--length] = 0;
    if (head == '#') {
      long long now = atoll(line + 1);
      if (now != time) {
        settle(time);
        time = now;
      }
    } else if (strchr("01xzXZ", head) && head) {
      change(line + 1, head | 0x20, 0, nullptr);
    } else if (head == 'b' || head == 'B') {
      char* space = strchr(line, ' ');
      if (!space) continue;
      *space = 0;
      for (char* c = line + 1; *c; c++) *c |= 0x20;
      change(space + 1, 0, strlen(line + 1), line + 1);
    }
  }
  settle(time);
  fclose(vcd);
  if (time <= 0) {
    fprintf(stderr, "vcd_activity: the dump has no time\n");
    return 1;
  }

  // Close every bit at the end of the run and write the commands
  double end_ns = time * unit_ps / 1000.0;
  FILE* out = fopen(argv[2], "w");
  if (!out) {
    fprintf(stderr, "vcd_activity: cannot write %s\n", argv[2]);
    return 1;
  }
  fprintf(out, "# Generated by scripts/vcd_activity.cpp from %s; do not edit\n", argv[1]);
  fprintf(out, "# %.1f ns of the run; density in toggles per ns\n", end_ns);
  long nets = 0;
  for (Code& code : codes) {
    for (auto& bits : code.aliases) {
      for (size_t bit = 0; bit < bits.size(); bit++) {
        Bit& state = code.bits[bit];
        long long high = state.high + (state.settled == '1' ? time - state.since : 0);
        fprintf(out, "annotate_net {%s} %.6g %.6g\n", bits[bit].c_str(), state.toggles / end_ns, (double)high / time);
        nets++;
      }
    }
  }
  fclose(out);
  printf("vcd_activity: %ld nets over %.1f ns written to %s\n", nets, end_ns, argv[2]);
  return 0;
}
