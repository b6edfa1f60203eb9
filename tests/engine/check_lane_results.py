import copy
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.engine_schedule import Tables, StaleLaneResult, best, check_lane_results


def raises(tables):
    try:
        check_lane_results(tables)
    except StaleLaneResult:
        return True
    return False


def main():
    passed = failed = 0
    for lanes in (4, 5):
        tables = Tables(best(lanes))
        if raises(tables):
            failed += 1
            print("lanes %d: the generated schedule fails the check" % lanes)
        else:
            passed += 1

        # every later term of every op made idle in turn must be caught
        s = tables.schedule
        caught = missed = 0
        for lane in range(lanes):
            for slot, (op, term) in s.lane_busy[lane].items():
                if term == 0 or op.dest not in tables.load:
                    continue
                broken = copy.copy(tables)
                broken.lane_used = [list(row) for row in tables.lane_used]
                broken.lane_used[lane][slot] = 0
                if raises(broken):
                    caught += 1
                else:
                    missed += 1
                    print("lanes %d: idle slot %d of lane %d inside %s not caught" % (lanes, slot, lane, op.dest))
        print("lanes %d: %d broken schedules caught, %d missed" % (lanes, caught, missed))
        passed += int(caught > 0 and missed == 0)
        failed += int(caught == 0 or missed > 0)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
