# standing clock trees evened out by laypnr's own repair, which judges each round by the worst
# slack and keeps it clock by clock
proc even_clock_trees {max_skew} {
  repair_clock_tree -max_skew $max_skew
}
