#!/bin/sh
# usage: tools/sim_bench.sh [--gate] [--include DIR]... [--library FILE]... TOP SOURCE_LIST
# Four-state run of a bench from unknown register state; the kit's cell
# models are read in their functional form.
set -u
options="-DFUNCTIONAL -DUNIT_DELAY="
while [ $# -gt 2 ]; do
    case $1 in
        --gate) options="$options -nospecify"; shift ;;
        --include) options="$options +incdir+$2"; shift 2 ;;
        --library) options="$options -v $2"; shift 2 ;;
        *) echo "sim_bench.sh: unknown option $1" >&2; exit 2 ;;
    esac
done
top=$1
list=$2
threads=${SIM_THREADS:-4}
exec ${SIM_EXE:-poppy} sim -f "$list" $options --top "$top" --seed 1 --threads "$threads" --build-threads "$threads"
