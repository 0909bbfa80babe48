// Raw video files
#include <cstdio>
#include <fstream>
#include <sstream>

#include "pdet/model.h"

namespace pdet {

std::string sidecar_path(const std::string& video_path) {
    const size_t slash = video_path.find_last_of('/');
    const size_t dot = video_path.find_last_of('.');
    if (dot == std::string::npos || (slash != std::string::npos && dot < slash)) return video_path + ".txt";
    return video_path.substr(0, dot) + ".txt";
}

bool read_video_info(const std::string& video_path, VideoInfo* info, std::string* error) {
    const std::string path = sidecar_path(video_path);
    std::ifstream file(path);
    if (!file) {
        if (error) *error = path + ": cannot open";
        return false;
    }
    VideoInfo read;
    std::string rest;
    if (!(file >> read.width >> read.height >> read.frames >> read.camera) || (file >> rest)) {
        if (error) *error = path + ": expected exactly four numbers: width height frames camera";
        return false;
    }
    if (read.width <= 0 || read.height <= 0 || read.width % 2 || read.frames < 0 || read.camera < 0 ||
        read.camera > 1) {
        if (error) *error = path + ": width and height must be positive and even, camera 0 or 1";
        return false;
    }
    *info = read;
    return true;
}

bool write_video_info(const std::string& video_path, const VideoInfo& info, std::string* error) {
    const std::string path = sidecar_path(video_path);
    std::FILE* file = std::fopen(path.c_str(), "w");
    if (!file) {
        if (error) *error = path + ": cannot create";
        return false;
    }
    std::fprintf(file, "%d %d %d %d\n", info.width, info.height, info.frames, info.camera);
    if (std::fclose(file) != 0) {
        if (error) *error = path + ": write failed";
        return false;
    }
    return true;
}

VideoReader::~VideoReader() {
    if (file_) std::fclose(file_);
}

bool VideoReader::open(const std::string& path, std::string* error) {
    if (file_) std::fclose(file_);
    file_ = nullptr;
    next_ = 0;
    if (!read_video_info(path, &info_, error)) return false;
    file_ = std::fopen(path.c_str(), "rb");
    if (!file_) {
        if (error) *error = path + ": cannot open";
        return false;
    }

    // Check the length against the sidecar
    std::fseek(file_, 0, SEEK_END);
    const long long size = std::ftell(file_);
    std::fseek(file_, 0, SEEK_SET);
    const long long expected = 2LL * info_.width * info_.height * info_.frames;
    if (size != expected) {
        if (error)
            *error = path + ": " + std::to_string(size) + " bytes, the sidecar gives " + std::to_string(expected);
        std::fclose(file_);
        file_ = nullptr;
        return false;
    }
    return true;
}

bool VideoReader::read(Frame* frame, std::string* error) {
    if (!file_ || next_ >= info_.frames) return false;
    const size_t pixels = static_cast<size_t>(info_.width) * info_.height;
    std::vector<uint8_t> raw(2 * pixels);
    if (std::fread(raw.data(), 1, raw.size(), file_) != raw.size()) {
        if (error) *error = "short read in frame " + std::to_string(next_);
        return false;
    }
    frame->width = info_.width;
    frame->height = info_.height;
    frame->y.resize(pixels);
    frame->c.resize(pixels);
    for (size_t i = 0; i < pixels; ++i) {
        frame->y[i] = raw[2 * i];
        frame->c[i] = raw[2 * i + 1];
    }
    ++next_;
    return true;
}

VideoWriter::~VideoWriter() {
    if (file_) std::fclose(file_);
}

bool VideoWriter::open(const std::string& path, int width, int height, int camera, std::string* error) {
    if (file_) std::fclose(file_);
    path_ = path;
    info_ = VideoInfo{width, height, 0, camera};
    file_ = std::fopen(path.c_str(), "wb");
    if (!file_) {
        if (error) *error = path + ": cannot create";
        return false;
    }
    return true;
}

bool VideoWriter::write(const Frame& frame, std::string* error) {
    if (!file_ || frame.width != info_.width || frame.height != info_.height) {
        if (error) *error = path_ + ": frame size differs from the file";
        return false;
    }
    const size_t pixels = static_cast<size_t>(frame.width) * frame.height;
    std::vector<uint8_t> raw(2 * pixels);
    for (size_t i = 0; i < pixels; ++i) {
        raw[2 * i] = frame.y[i];
        raw[2 * i + 1] = frame.c[i];
    }
    if (std::fwrite(raw.data(), 1, raw.size(), file_) != raw.size()) {
        if (error) *error = path_ + ": write failed";
        return false;
    }
    ++info_.frames;
    return true;
}

bool VideoWriter::close(std::string* error) {
    if (!file_) return true;
    const bool closed = std::fclose(file_) == 0;
    file_ = nullptr;
    if (!closed) {
        if (error) *error = path_ + ": write failed";
        return false;
    }
    return write_video_info(path_, info_, error);
}

bool read_video(const std::string& path, VideoInfo* info, std::vector<Frame>* frames, std::string* error) {
    VideoReader reader;
    if (!reader.open(path, error)) return false;
    frames->clear();
    Frame frame;
    for (int i = 0; i < reader.info().frames; ++i) {
        if (!reader.read(&frame, error)) return false;
        frames->push_back(frame);
    }
    *info = reader.info();
    return true;
}

bool write_video(const std::string& path, int camera, const std::vector<Frame>& frames, std::string* error) {
    if (frames.empty()) {
        if (error) *error = path + ": no frames";
        return false;
    }
    VideoWriter writer;
    if (!writer.open(path, frames[0].width, frames[0].height, camera, error)) return false;
    for (const Frame& frame : frames)
        if (!writer.write(frame, error)) return false;
    return writer.close(error);
}

}  // namespace pdet
