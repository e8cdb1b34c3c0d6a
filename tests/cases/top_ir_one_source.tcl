# the whole VDD rail fed at one point, the first of its first bump
dict set sources VDD [lrange [dict get $sources VDD] 0 0]
