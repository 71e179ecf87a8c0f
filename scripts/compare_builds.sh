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

stages="1_2_yosys.v 1_synth.odb 2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb
  2_4_floorplan_pdn.odb 2_floorplan.odb 3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb
  3_4_place_resized.odb 3_5_place_dp.odb 4_1_cts.odb 5_1_grt.odb 5_2_route.odb 5_3_fillcell.odb
  6_1_fill.odb 6_eco_in.odb 6_trim_in.odb 6_final.odb"

compared=0
for stage in $stages; do
  a=$build_a/$level/results/asap7/$level/base/$stage
  b=$build_b/$level/results/asap7/$level/base/$stage
  if [ ! -e "$a" ] && [ ! -e "$b" ]; then
    continue
  fi
  if [ ! -e "$a" ] || [ ! -e "$b" ]; then
    echo "MISSING $stage: only one build has it"
    exit 2
  fi
  compared=$((compared + 1))
  if cmp -s "$a" "$b"; then
    echo "same     $stage (byte for byte)"
    continue
  fi
  case $stage in
    *.odb)
      for side in a b; do
        file=$a
        [ $side = b ] && file=$b
        DUMP_ODB=$file DUMP_OUT=$out/${stage%.odb}_$side.txt \
          openroad -exit -no_splash "$here/stage_dump.tcl" > "$out/${stage%.odb}_$side.log" 2>&1 \
          || { echo "FAILED   dump of $file"; exit 2; }
        test -s "$out/${stage%.odb}_$side.txt" || { echo "FAILED   empty dump of $file"; exit 2; }
      done
      if cmp -s "$out/${stage%.odb}_a.txt" "$out/${stage%.odb}_b.txt"; then
        echo "same     $stage (content; the files differ byte for byte)"
        continue
      fi
      diff "$out/${stage%.odb}_a.txt" "$out/${stage%.odb}_b.txt" > "$out/${stage%.odb}.diff"
      lines=$(grep -c '^<' "$out/${stage%.odb}.diff")
      echo "DIFFERS  $stage: $lines of $(wc -l < "$out/${stage%.odb}_a.txt") lines, first:"
      grep '^[<>]' "$out/${stage%.odb}.diff" | head -4 | cut -c1-160
      ;;
    *)
      echo "DIFFERS  $stage"
      ;;
  esac
  exit 1
done
if [ $compared = 0 ]; then
  echo "MISSING  no stage of $level found in either build"
  exit 2
fi
echo "compare-builds: $compared stages of $level agree"
