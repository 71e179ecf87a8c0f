#!/bin/bash
# ============================================================================
# compare_builds.sh : first stage that differs between two builds of gmu
# ============================================================================

# compare_builds.sh BUILD_A BUILD_B OUT_DIR [LEVEL]
# Each saved stage of the level is compared by content. A database that
# differs byte for byte is written out by stage_dump.tcl on both sides, and
# the stage counts as different only when the dumps differ. Exits 1 at the
# first stage that differs, 2 when a stage is missing on one side only.

set -u
build_a=$1
build_b=$2
out=$3
level=${4:-gmu}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"

# The flow's own results up to filler insertion, then the copies that the
# project keeps of each later stage, since the re-route and trim stages
# write the flow's 6_* databases again in place
results=results/asap7/$level/base
stages="$results/1_2_yosys.v $results/1_synth.odb $results/2_1_floorplan.odb
  $results/2_2_floorplan_macro.odb $results/2_3_floorplan_tapcell.odb $results/2_4_floorplan_pdn.odb
  $results/2_floorplan.odb $results/3_1_place_gp_skip_io.odb $results/3_2_place_iop.odb
  $results/3_3_place_gp.odb $results/3_4_place_resized.odb $results/3_5_place_dp.odb
  $results/4_1_cts.odb $results/5_1_grt.odb $results/5_2_route.odb $results/5_3_fillcell.odb
  final.odb eco.odb trim.odb"

compared=0
for stage in $stages; do
  a=$build_a/$level/$stage
  b=$build_b/$level/$stage
  name=$(basename "$stage")
  if [ ! -e "$a" ] && [ ! -e "$b" ]; then
    continue
  fi
  if [ ! -e "$a" ] || [ ! -e "$b" ]; then
    echo "MISSING $name: only one build has it"
    exit 2
  fi
  compared=$((compared + 1))
  if cmp -s "$a" "$b"; then
    echo "same     $name (byte for byte)"
    continue
  fi
  case $stage in
    *.odb)
      for side in a b; do
        file=$a
        [ $side = b ] && file=$b
        DUMP_ODB=$file DUMP_OUT=$out/${name%.odb}_$side.txt \
          openroad -exit -no_splash "$here/stage_dump.tcl" > "$out/${name%.odb}_$side.log" 2>&1 \
          || { echo "FAILED   dump of $file"; exit 2; }
        test -s "$out/${name%.odb}_$side.txt" || { echo "FAILED   empty dump of $file"; exit 2; }
      done
      if cmp -s "$out/${name%.odb}_a.txt" "$out/${name%.odb}_b.txt"; then
        echo "same     $name (content; the files differ byte for byte)"
        continue
      fi
      diff "$out/${name%.odb}_a.txt" "$out/${name%.odb}_b.txt" > "$out/${name%.odb}.diff"
      lines=$(grep -c '^<' "$out/${name%.odb}.diff")
      echo "DIFFERS  $name: $lines of $(wc -l < "$out/${name%.odb}_a.txt") lines, first:"
      grep '^[<>]' "$out/${name%.odb}.diff" | head -4 | cut -c1-160
      ;;
    *)
      echo "DIFFERS  $name"
      ;;
  esac
  exit 1
done
if [ $compared = 0 ]; then
  echo "MISSING  no stage of $level found in either build"
  exit 2
fi
echo "compare-builds: $compared stages of $level agree"
