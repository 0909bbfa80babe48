// Tree table text format
#include <cstdio>
#include <fstream>
#include <sstream>

#include "pdet/model.h"

namespace pdet {

namespace {

constexpr int kDigits = 36;

uint32_t get_bits(const std::array<uint8_t, 18>& bytes, int low, int width) {
    uint32_t value = 0;
    for (int i = 0; i < width; ++i) {
        const int bit = low + i;
        value |= static_cast<uint32_t>((bytes[bit >> 3] >> (bit & 7)) & 1) << i;
    }
    return value;
}

void put_bits(std::array<uint8_t, 18>* bytes, int low, int width, uint32_t value) {
    for (int i = 0; i < width; ++i) {
        const int bit = low + i;
        if ((value >> i) & 1) (*bytes)[bit >> 3] |= static_cast<uint8_t>(1 << (bit & 7));
    }
}

int32_t sign_extend(uint32_t value, int width) {
    const uint32_t sign = 1u << (width - 1);
    return static_cast<int32_t>((value ^ sign)) - static_cast<int32_t>(sign);
}

int hex_value(char c) {
    if (c >= '0' && c <= '9') return c - '0';
    if (c >= 'a' && c <= 'f') return c - 'a' + 10;
    if (c >= 'A' && c <= 'F') return c - 'A' + 10;
    return -1;
}

std::string where(const std::string& path, int line) { return path + ":" + std::to_string(line) + ": "; }

}  // namespace

std::array<uint8_t, 18> TreeTable::pack(const Tree& tree) {
    std::array<uint8_t, 18> bytes{};
    for (int n = 0; n < 3; ++n) {
        put_bits(&bytes, 21 * n, 13, tree.nodes[n].feature & 0x1fff);
        put_bits(&bytes, 21 * n + 13, 8, tree.nodes[n].threshold);
    }
    for (int leaf = 0; leaf < 4; ++leaf) put_bits(&bytes, 63 + 16 * leaf, 16, static_cast<uint16_t>(tree.leaves[leaf]));
    put_bits(&bytes, 127, 17, static_cast<uint32_t>(tree.cascade) & 0x1ffff);
    return bytes;
}

Tree TreeTable::unpack(const std::array<uint8_t, 18>& bytes) {
    Tree tree;
    for (int n = 0; n < 3; ++n) {
        tree.nodes[n].feature = static_cast<uint16_t>(get_bits(bytes, 21 * n, 13));
        tree.nodes[n].threshold = static_cast<uint8_t>(get_bits(bytes, 21 * n + 13, 8));
    }
    for (int leaf = 0; leaf < 4; ++leaf) tree.leaves[leaf] = static_cast<int16_t>(sign_extend(get_bits(bytes, 63 + 16 * leaf, 16), 16));
    tree.cascade = sign_extend(get_bits(bytes, 127, 17), 17);
    return tree;
}

bool TreeTable::load(const std::string& path, std::string* error) {
    std::ifstream file(path, std::ios::binary);
    if (!file) {
        if (error) *error = path + ": cannot open";
        return false;
    }
    std::stringstream buffer;
    buffer << file.rdbuf();
    const std::string text = buffer.str();

    std::vector<Tree> loaded;
    loaded.reserve(kTrees);
    size_t start = 0;
    int line = 0;
    while (start < text.size()) {
        ++line;
        size_t end = text.find('\n', start);
        if (end == std::string::npos) end = text.size();
        const std::string record = text.substr(start, end - start);
        start = end + 1;

        // Check the record
        if (line > kTrees) {
            if (error) *error = where(path, line) + "more than " + std::to_string(kTrees) + " lines";
            return false;
        }
        if (record.size() != static_cast<size_t>(kDigits)) {
            if (error)
                *error = where(path, line) + std::to_string(record.size()) + " characters, expected " +
                         std::to_string(kDigits) + " hex digits";
            return false;
        }

        // Read the digits, most significant first
        std::array<uint8_t, 18> bytes{};
        for (int d = 0; d < kDigits; ++d) {
            const int value = hex_value(record[d]);
            if (value < 0) {
                if (error) *error = where(path, line) + "column " + std::to_string(d + 1) + " is not a hex digit";
                return false;
            }
            bytes[17 - d / 2] |= static_cast<uint8_t>(d % 2 == 0 ? value << 4 : value);
        }
        loaded.push_back(unpack(bytes));
    }
    if (loaded.size() != static_cast<size_t>(kTrees)) {
        if (error)
            *error = where(path, line + 1) + "end of file after " + std::to_string(loaded.size()) + " lines, expected " +
                     std::to_string(kTrees);
        return false;
    }
    trees = std::move(loaded);
    return true;
}

bool TreeTable::save(const std::string& path) const {
    if (trees.size() != static_cast<size_t>(kTrees)) return false;
    std::FILE* file = std::fopen(path.c_str(), "w");
    if (!file) return false;
    for (const Tree& tree : trees) {
        const std::array<uint8_t, 18> bytes = pack(tree);
        for (int i = 17; i >= 0; --i) std::fprintf(file, "%02x", bytes[i]);
        std::fputc('\n', file);
    }
    return std::fclose(file) == 0;
}

}  // namespace pdet
