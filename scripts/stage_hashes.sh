#!/usr/bin/env bash
# SHA-256 of each stage's output in a build folder, for comparing builds
#   scripts/stage_hashes.sh build/flow/campbellite_chn [build/eco/saturation_flag/flow/campbellite_chn]
set -euo pipefail

stages="1_synth.v 2_floorplan.odb 3_place.odb 4_1_cts.odb 4_cts.odb 5_1_grt_balanced.odb 5_1_grt.odb
        5_2_route.odb 5_3_eco.odb 6_final.odb 6_final.def 6_final.v 6_final.gds"
for folder in "$@"; do
    for file in $stages; do
        [ -e "$folder/$file" ] || continue
        echo "$(sha256sum < "$folder/$file" | cut -c1-64) $file"
    done
done
