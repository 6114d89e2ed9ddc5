"""Servo-cycle model: link capsules, per-link minima, thresholds, flags and east outputs."""

from dataclasses import dataclass, field

from . import kinematics
from . import tile

POSES = 8
LINKS = 8
NO_OBSTACLE = 32767


@dataclass
class Configuration:
    """One committed configuration: registers, geometry bank and obstacle set."""
    geometry: list
    obstacles: list
    tool: int = 0
    brake_coef: list = field(default_factory=lambda: [0] * 7)
    base_slow: int = 0
    base_stop: int = 0
    t_stop: int = 0


@dataclass
class JointSet:
    """The eleven words of the joint interface, as fields."""
    angles: list
    rates: list
    speeds: list

    def words(self):
        result = [((rate & 0xFFFF) << 16) | (angle & 0xFFFF) for angle, rate in zip(self.angles, self.rates)]
        for pair in range(4):
            result.append(((self.speeds[2 * pair + 1] & 0xFFFF) << 16) | (self.speeds[2 * pair] & 0xFFFF))
        return result


@dataclass
class ServoResult:
    capsules: list
    minima: list
    thresholds: list
    cur_dist: list
    cur_slow: list
    cur_stop: list
    all_dist: list
    all_slow: list
    all_stop: list


def pose_minima(link_words, obstacle_words):
    """Smallest clearance of each link of one pose over the obstacles."""
    minima = [NO_OBSTACLE] * LINKS
    for obstacle in obstacle_words:
        for link in range(LINKS):
            clearance = tile.pair_clearance(link_words[link], obstacle)
            minima[link] = min(minima[link], clearance)
    return minima


def flags(minima, threshold_pairs):
    """Slow and stop flags: set when the minimum lies below the threshold."""
    slow = [int(minimum < pair[0]) for minimum, pair in zip(minima, threshold_pairs)]
    stop = [int(minimum < pair[1]) for minimum, pair in zip(minima, threshold_pairs)]
    return slow, stop


def servo_cycle(configuration, joints):
    """Everything that one servo cycle leaves in the link buffer and on the east outputs."""
    capsules = kinematics.servo_capsules(configuration.geometry, joints.angles, joints.rates,
                                         configuration.brake_coef, configuration.tool)
    minima = [pose_minima(capsules[LINKS * pose:LINKS * (pose + 1)], configuration.obstacles)
              for pose in range(POSES)]
    threshold_pairs = kinematics.thresholds(joints.speeds, configuration.base_slow,
                                            configuration.base_stop, configuration.t_stop)
    cur_dist = list(minima[0])
    all_dist = [min(minima[pose][link] for pose in range(POSES)) for link in range(LINKS)]
    cur_slow, cur_stop = flags(cur_dist, threshold_pairs)
    all_slow, all_stop = flags(all_dist, threshold_pairs)
    return ServoResult(capsules, minima, threshold_pairs, cur_dist, cur_slow, cur_stop,
                       all_dist, all_slow, all_stop)


def pack_distances(values):
    """128-bit east distance bus, link l in bits [16l+15:16l]."""
    bus = 0
    for link, value in enumerate(values):
        bus |= (value & 0xFFFF) << (16 * link)
    return bus


def pack_flags(values):
    return sum(bit << link for link, bit in enumerate(values))


# east_fault bits
FAULT_OVERRUN = 0
FAULT_INCOMPLETE = 1
FAULT_RANGE = 2
FAULT_UNCONFIGURED = 3
MAX_OBSTACLES = 128


def out_of_range(configuration, obstacle_count=None):
    """The configuration check behind east_fault[2]."""
    count = len(configuration.obstacles) if obstacle_count is None else obstacle_count
    if count > MAX_OBSTACLES:
        return True
    if kinematics.range_faults(configuration.geometry):
        return True
    for word in configuration.obstacles[:min(count, MAX_OBSTACLES)]:
        if (word >> 96) & 0xFFFF > 32767 or word >> 112:
            return True
    return False


def fault_bits(overrun=False, incomplete=False, range_fault=False, unconfigured=False):
    """The east_fault value for the given conditions."""
    return ((int(overrun) << FAULT_OVERRUN) | (int(incomplete) << FAULT_INCOMPLETE)
            | (int(range_fault) << FAULT_RANGE) | (int(unconfigured) << FAULT_UNCONFIGURED))
