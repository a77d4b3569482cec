# usage: awk -f cut_chain.awk NETLIST NETLIST > CUT
# The flop whose SI is tied low takes it straight from another scan flop's QN,
# so the cut lies inside a chain.

function pin_net(text, pin,    start, rest) {
  start = index(text, "." pin "(")
  if (start == 0) return ""
  rest = substr(text, start + length(pin) + 2)
  if (substr(rest, 1, 1) == "\\") return substr(rest, 1, index(rest, " "))
  return substr(rest, 1, index(rest, ")") - 1)
}

# first pass: scan flops and their nets
FNR == NR {
  if ($1 ~ /^SDF[HL]x[0-9]+_ASAP7_75t_/) {
    inside = 1
    text = ""
    flops++
  }
  if (inside) {
    text = text $0 " "
    if ($0 ~ /\);[ \t]*$/) {
      driven[pin_net(text, "QN")] = 1
      input_of[flops] = pin_net(text, "SI")
      inside = 0
    }
  }
  next
}

# choose the middle candidate
FNR == 1 {
  for (i = 1; i <= flops; i++) {
    if (input_of[i] in driven) candidates[++count] = i
  }
  if (count == 0) {
    print "no scan flop takes its SI from another scan flop" > "/dev/stderr"
    exit 1
  }
  target = candidates[int((count + 1) / 2)]
  flop = 0
}

# second pass: copy, with the chosen SI tied low
{
  if ($1 ~ /^SDF[HL]x[0-9]+_ASAP7_75t_/) {
    flop++
    if (flop == target) {
      print "cut: SI of " $2 " (" input_of[flop] ") tied low, " count " flops could be cut" > "/dev/stderr"
    }
  }
  if (flop == target && !done && index($0, ".SI(")) {
    line = $0
    start = index(line, ".SI(")
    net = input_of[flop]
    line = substr(line, 1, start + 3) "1'b0" substr(line, start + 4 + length(net))
    print line
    done = 1
    next
  }
  print
}

END {
  if (count > 0 && !done) {
    print "the chosen flop has no SI pin on its own line" > "/dev/stderr"
    exit 1
  }
}
