"""Summary of a clock_sinks.tcl listing: the registers of clk and their spread about the mean, and clock slew."""
import statistics
import sys

path = sys.argv[1]
sinks = [line.split() for line in open(path) if line.startswith("SINK ")]
if not sinks:
    sys.exit(f"clock_sinks: no clock pin in {path}")

# The register port's domain (cfg_clk) has its own tree, whose nets and gates carry cfg in their names or sit
# below its two gates; it is left out, as is anything under 200 ps, which clk's trunk never reaches.
CFG_GATES = ("cfg", "_17502_", "_17503_")
arrivals = [float(s[4]) for s in sinks if not any(g in s[1] for g in CFG_GATES) and float(s[4]) > 200]
slews = [float(s[3]) for s in sinks]
mean = statistics.mean(arrivals)
within = lambda limit: 100.0 * sum(abs(a - mean) <= limit for a in arrivals) / len(arrivals)
print(f"registers {len(arrivals)} arrival {min(arrivals):.1f} to {max(arrivals):.1f} ps, mean {mean:.1f}, "
      f"standard deviation {statistics.pstdev(arrivals):.1f}, within 60 ps {within(60):.1f}%, within 30 ps {within(30):.1f}%")
print(f"clock pins {len(slews)} slew worst {max(slews):.1f} ps, over 50 ps {sum(s > 50 for s in slews)}")
