# Wrong power case

# Label the quarter-rate run as idle
vcd[idle]=${vcd[quarter]}
log[idle]=${log[quarter]}

# Cut the full-load VCD at half its length
head -c $(( $(stat -c %s "${vcd[workload]}") / 2 )) "${vcd[workload]}" > "$work/workload.vcd"
vcd[workload]=$work/workload.vcd
