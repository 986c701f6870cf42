# Input pins of the change list's gates that a net of the design drives, as INSTANCE/PIN, one for each net of a gate
# Read the ECO stage's eco_map.txt first, for the instance that each gate went onto, then the change list.
NR == FNR {
  if (FNR > 1 && NF == 5) instance[$1] = $3
  next
}

/^[A-Za-z0-9_]+ +[A-Za-z0-9_]+ +[A-Za-z0-9_]+ +[A-Za-z0-9_]+=/ {
  delete seen
  for (i = 4; i <= NF && $i !~ /^#/; i++) {
    split($i, part, "=")
    if (part[2] ~ /^eco_/ || part[2] in seen) continue
    seen[part[2]] = 1
    printf "%s/%s ", instance[$1], part[1]
  }
}
