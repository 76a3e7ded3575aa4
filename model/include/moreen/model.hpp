#pragma once

#include "moreen/audit.hpp"
#include "moreen/crc.hpp"
#include "moreen/link.hpp"
#include "moreen/mst.hpp"
#include "moreen/pair_channel.hpp"
#include "moreen/predict.hpp"
#include "moreen/sideband.hpp"
