#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# derive.sh  Writes the damaged RTL patches from eco/rtl.patch
# ----------------------------------------------------------------------------
# Each damaged patch is eco/rtl.patch with one small edit, written as a full
# replacement of it against the release 1.1 RTL. Run from anywhere, after
# eco/rtl.patch changes.
set -euo pipefail
cd "$(dirname "$0")/../.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

mkdir -p "$scratch/release" "$scratch/patched"
git ls-files rtl | tar -cf - -T - | tar -xf - -C "$scratch/release"
cp -r "$scratch/release/rtl" "$scratch/patched/"
patch -p1 -s --fuzz=0 -d "$scratch/patched" <eco/rtl.patch

# damage NAME FILE SED_SCRIPT
damage() {
    rm -rf "$scratch/a" "$scratch/b"
    mkdir -p "$scratch/a" "$scratch/b"
    cp -r "$scratch/release/rtl" "$scratch/a/"
    cp -r "$scratch/patched/rtl" "$scratch/b/"
    sed -i -e "$3" "$scratch/b/rtl/$2"
    if cmp -s "$scratch/b/rtl/$2" "$scratch/patched/rtl/$2"; then
        echo "derive.sh: the edit of $1 changes nothing in $2"
        exit 1
    fi
    (cd "$scratch" && diff -ruN a/rtl b/rtl || true) |
        sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' >eco/damaged/$1.patch
    echo "wrote eco/damaged/$1.patch"
}

# Sum from engine_control's result word and its late transfer pulse
damage engine_sum result_output.sv '
s/assign port_transfer       = res_valid \&\& res_ready;/assign port_transfer       = result_transfer;/
s/running_sum + 32'"'"'(res_data\[15:0\])/running_sum + 32'"'"'(result_data[15:0])/'

# FRAME_SAD and SAD_READY cleared by the frame start
damage start_clears_frame_sad result_output.sv '
s/^      if (frame_last_transfer) begin$/      if (frame_clear) begin\n        frame_sad <= 32'"'"'d0;\n        sad_ready <= 1'"'"'b0;\n      end else if (frame_last_transfer) begin/'

# FRAME_SAD is the running sum, cleared by the frame start
damage running_sum_as_frame_sad result_output.sv '
s/^      if (frame_last_transfer) begin$/      if (frame_clear) begin\n        frame_sad <= 32'"'"'d0;\n        sad_ready <= 1'"'"'b0;\n      end else if (port_transfer) begin/'

# A read in the cycle of the load clears SAD_READY
damage read_clears_at_load result_output.sv '
s/^      end else if (frame_sad_read_clear) begin$/      end\n      if (frame_sad_read_clear) begin/'

# The write response still answers SLVERR at 0x20
damage write_response_decode control_registers.sv '
s/(write_index <= REG_FRAME_SAD) ? RESP_OKAY/(write_index <= REG_PASSES) ? RESP_OKAY/'

# SAD_READY left out of the core reset
damage sad_ready_reset_lost result_output.sv '
/^      sad_ready           <= 1'"'"'b0;$/d'

# The last load taken without looking at the spare register
damage load_beside_spare result_output.sv '
s/port_transfer \&\& last_searched \&\& !spare_valid \&\& !result_valid/port_transfer \&\& last_searched \&\& !result_valid/'
