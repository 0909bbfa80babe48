// Top-level test cases
#pragma once

#include <string>
#include <vector>

#include "bench.h"

namespace tb {

struct CaseInfo {
    std::string name;
    bool short_case;      // runs in CI at 320x256
    int frames;           // frames a camera that must be detected
    double limit_ms;      // simulated time limit
    bool (*run)(Bench&);
    bool simulates = true;
    std::string table;        // first table, when not the budget table
    std::string thresholds;
};

const std::vector<CaseInfo>& case_list();

// The case of a name: a listed case, or deep-share-X, return-share-X or return-share-early-X with
// camera 1 X ms behind camera 0. Null for any other name.
const CaseInfo* find_case(const std::string& name);

}  // namespace tb
